Top from the clock tree to GDS, and its first whole sign-off
============================================================

We took the top with eight engines from placement to GDS on the views of the routed engine
(``make route-top``, about six minutes on 8 threads) and ran the whole sign-off on it. The first
run (layout of commit f8583a2) failed six checks, and
the layout and configuration were changed as below before the run of record.

First whole run
---------------

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 2 constant outputs not listed under [[allow]] ...: scan_out[38], scan_out[39]
            fail unread_input: 14 unread inputs not listed under [[allow]] ...: cfg_wdata[20], ...
    FAIL  crossings    1 of 2 items passed
            fail unlisted/func: 345 crossings with no [[crossing]] entry: rst_cfg_n (asynchronous) to ...
    FAIL  gatesim      0 of 24 items passed
            fail synth/test=workload: ... eng_sched.sv:411: Assertion failed in ...sched.sweep_code
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 75.25 ps (at most 60), u_ingress.g_entry[2].data_q[23]$_DFF_P_/CLK; 85 of 6553 pins over
    FAIL  drc          3 of 5 items passed
            fail rule/M9.W.5: 11 of 'Max. width of M9 : 2000nm' ...
            fail rule/V6.S.1-2-3: 79423 of 'Min. spacing between V6 : 45nm' at (44.35, 136.08) ...
    FAIL  levels       0 of 1 items passed
            fail ldpc_engine: build/signoff/ldpc_engine/report.json says FAIL, but changed since: ...

It passed slack, electrical, power, ir, lvs, routing, equiv, rtl, coverage and mutants.

Causes and fixes
----------------

- Structure. Bits 20 to 31 of ``cfg_wdata`` feed no register field, and chains 38 and 39 are
  spare test ports at eight engines. Both are listed under [[allow]] with their reasons.
- Crossings. The top's configuration had no [[crossing]] entries. The toggle handshakes of
  ``top_cdc`` are listed as synchronisers, the reset pins as resets, and the held data as
  qualified.
- Gatesim. The sign-off bench runs netlists from random state. The RTL's assertions were
  enabled by a reset register that can read high before the pin's reset reaches it, so they
  fired in the first cycles. They now wait for the first reset (simulation only; the netlists
  of both levels are unchanged, commits fa58d5b and 7101f1f). The bench also skips its egress
  check until the first reset has taken hold.
- Clock-pin slew. The ingress entries spread their registers along the spine, and their leaf
  nets were long. A slew bound of 45 ps made it worse (443 pins over, 78.8 ps), since the
  tree builder then drew fewer leaves. Clusters of at most 16 sinks within 20 um
  (``flow/top/13_cts.tcl``) brought the tree builder's largest slew at a register from 115.8 ps
  to 59.7 ps at SS.
- DRC. The M9 straps were 8 um wide against a 2 um maximum; each bump column now has two straps
  of 1.6 um, 5.6 um apart (the grid generator dropped straps placed closer). The via stacks
  from the M2 rails to M7 took the default cut pitch, whose V6 cuts stand too close; they now
  get the same wider pitch as the engines' M6 pins.
- Shift-mode hold on the reset pins. The layout mode cut hold on ``rst_core_n`` and
  ``rst_cfg_n`` as the functional mode does, so their paths to the synchronizers were never
  repaired, and the flow's shift timing read -6.7 ps at FF. The layout mode now keeps that
  check, and every layout stage is keyed on its level's constraints, so that a change to them
  reruns the stages that read them.
- Levels. The engine's report was stale after the assertion change; the engine's whole run was
  repeated and passed.

Figures
-------

The run of record is the whole sign-off of the layout of commit 6f71336, on the views of the
engine of commit 0f76b3e::

    PASS  structure    7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.001018 ns (at least 0), u_ingress.broadcast_data[252]$_DFF_P_/QN to
            u_ingress.g_entry[0].data_q[146]$_DFF_P_/SI; 1 of 16492 endpoints miss
    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.6971 % (at most 1.4), 11.9 mV at g_engine[7].u_engine (492.912, 75.627)
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL ancud_ldpc (not signed off): 27 passed; failed: ir, slack

==========================================  ===================  ===================
item                                        first run            run of record
==========================================  ===================  ===================
setup, func SS                              +0.5 ps              +12.6 ps
hold, FF                                    +3.9 ps              -1.0 ps (1 endpoint)
clock-pin slew at TT                        75.3 ps (85 over)    47.9 ps
DRC markers outside the stock classes       79,434               0
VSS drop at peak                            within 1.4%          1.70%
VDD drop at peak                            within 1.4%          1.24%
power                                       268 mW               268.1 mW
placed cells of the top                     32,913               33,379 (3.2% SLVT)
==========================================  ===================  ===================

The narrower M9 straps raised the drop. Each bump column now has 3.2 um of M9 where it had
8 um, and the south-east corner, whose nearest VSS column is the one at x = 475 um, drops 11.9 mV
on VSS. More straps under each bump (the grid generator dropped straps nearer than 5.6 um, so
three fit within the 16 um footprint) or wider M8 are the next change. The hold miss is a scan
input 1 ps short of its hold at FF, which the flow's own extraction reads as -0.028 ps; a hold
ECO on the routed top is the next change there. Flat timing across both levels
(``make flat-timing``) gives setup +16.7 ps and the same scan input at -0.028 ps.
