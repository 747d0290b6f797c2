Release 1.3 ECO: strobe edge on the routed top
==============================================

Release 1.3 changes the budget unit (``eco/rtl.patch``): a register ``strobe_previous`` follows the
strobe port register ``strobe``, with the same synchronous reset, and the live limit steps down on
``strobe && !strobe_previous`` instead of ``strobe``. We made the change on the released top
(final.def c688ba80) in metal alone, with spare cells of the budget unit's cluster. No cell was
added, moved or resized, and every shape from V4 up is as released.

The flow is ``make route-top-eco`` (``mk/top_eco.mk``):

- ``make synth-eco`` synthesizes the patched copy of the RTL with the top's own script into
  ``build/synth/ancud_ldpc_eco/synth.v``;
- ``scripts/eco_patch.py derive`` derives the patch from that netlist and the released
  ``final.v`` and proves it (``build/pd/top_eco/patch``);
- ``flow/top/22_eco.tcl`` maps the patch onto the spares and routes the changed nets;
- ``flow/top/22_eco_timing.tcl`` times both layouts in each mode and corner, and the GDS is merged
  as for the released top.

The result is in ``build/pd/top_eco`` (final.def bded5173).

Derivation
----------

The script pairs registers by name and simulates both netlists on 4,096 random states, with
``scan_en`` held low and the scan outputs left out. It then compares 10,129 observation points
(next states, outputs and engine inputs):

::

    registers: 6553 in the base netlist, 6554 in the new one, 1 new, 0 gone
      new register u_budget.strobe_previous$_DFF_P_
    observation points compared: 10129 (next states, outputs, block inputs), 4 changed
      changed reg:u_budget.limit[0]$_DFFE_PP_  (and limit[1] to limit[3])

The new register's next state reads ``u_budget.strobe`` and ``u_reset.budget_rst_n``. The script
searches the spare masters of a cluster (read from ``flow/common/spares.tcl``) over released nets
that depend on nothing else and finds one gate, ``NOR2(_06458_, _06455_)``. ``_06458_`` is the
strobe register's QN and ``_06455_`` the reset register's QN, so D is ``rst_n & strobe``, and the
flop keeps the synthesized polarity (D in, QN out).

For the changed registers the script tries each net of their cone as a cut. It computes the
value a new driver of the cut's loads must take, with don't-cares where either value serves, and
searches spare gates over the cone's nets and the new register's QN. Nets after the cut are left
out, nets wired on V4 or above are never cut and are read only where nothing else serves. Two
cuts need two gates:

==========  =======  ============================================  =========================
cut         loads    new driver                                    gates left without a load
==========  =======  ============================================  =========================
_14049_     1        INV(NAND2(eco_strobe_previous_qn, _14049_))   1 (_22827_)
_06458_     1        NAND2(INV(_06458_), eco_strobe_previous_qn)   0
==========  =======  ============================================  =========================

The cut at ``_06458_`` is taken: the input of ``_22827_``, the inverter where the strobe enters
the limit's enable cone, moves to ``eco_limit = !(strobe && !strobe_previous)``. That inverter
now drives ``_14049_`` with the edge instead of the level.

Everything above ran without a hand in it: the pairing, the changed points, the new register's
D, the cut and its gates. The stage then picks the spares, the clock and scan-enable leaves and
the chain link by place. We chose the rules they follow. The fewest gates come first, then the
fewest gates left without a load, the fewest moved pins and the cut nearest the registers. The
search is bounded at two gates a function and the 40 best signals. The stage names the unit
(``budget``), the clock (``clk_core``) and the held layers.

The patched base netlist (``patch/patched.v``) was proved equal to the new netlist by Yosys,
next state by next state, over the 39 registers of ``u_budget``. Both netlists were cut at their
registers and the kit's Liberty functions were used: ``SAT proof finished - no model found:
SUCCESS!``. ``make eco-proof`` repeats the proof on the routed ``final.v``, with
``spare_c03_flop2`` standing for ``strobe_previous``, and passes. With ``--scope ""`` the same proof
on the routed ``final.v`` covered all 6,554 registers and passed in 10 minutes (143,065 cells in
the SAT database). That run is not a make target. ``make eco-proof-fault`` gives the released
``final.v`` with the same map, and Yosys finds a counterexample, as it must.

Mapping and wiring
------------------

The budget unit's cluster is ``spare_c03``, the fourth focus unit of ``flow/top/9_spares.tcl``,
centred at (293.6, 139.3) um. The strobe register stands at (293.1, 139.5) um.

=====================  ===================  ============================================================
spare                  function             pins
=====================  ===================  ============================================================
``spare_c03_flop2``    ``strobe_previous``  D ``eco_strobe_previous_d``, QN ``eco_strobe_previous_qn``,
                                            CLK ``clknet_leaf_72_clk_core``, SE ``net4495``, SI ``_06455_``
``spare_c03_nor1``     D of the flop        A ``_06458_``, B ``_06455_``, Y ``eco_strobe_previous_d``
``spare_c03_inv0``     ``strobe``           A ``_06458_``, Y ``eco_limit_0``
``spare_c03_nand0``    ``!strobe_rise``     A ``eco_limit_0``, B ``eco_strobe_previous_qn``, Y ``eco_limit``
=====================  ===================  ============================================================

- The clock is the leaf that clocks the strobe register. It is wired on M1 to M4 only, so it was
  routed again whole. The stage would take the nearest ``clk_core`` leaf under M5 if it were not.
- The scan enable is ``net4495``, the nearest buffered ``scan_en`` leaf under M5 (0.9 um), which
  also feeds the strobe register.
- The flop joins its ``clk_core`` chain between ``u_reset.budget_rst_n`` and ``u_cdc.snapshot_ack``.
  This is the link with the least detour (0.6 um) among those on nets the patch touches anyway.
  Its SI is on ``_06455_``, and ``u_cdc.snapshot_ack/SI`` moves to ``eco_strobe_previous_qn``.
- ``_22827_/A`` moves from ``_06458_`` to ``eco_limit``.
- The four spares leave ``spare_c03_lo0`` and ``spare_c03_lo1`` and lose dont_touch. Both tie
  nets keep dont_touch for the spares still on them.

The picture ``doc/images/ancud_ldpc_eco.png`` is generated by ``scripts/eco_picture.py`` (``make
image-top-eco``) from final.def bded5173 and c688ba80, and shows 12 x 8 um around the used spares in
red, the cluster's other spares in orange, cells of ``u_budget`` in grey-blue, other cells in light
grey, the ten nets' ECO wiring in green (M1), blue (M2), magenta (M3) and teal (M4) with vias as
ochre (V1), black (V2) and brown (V3) squares, and in dark grey their released wiring where the ECO
took it away.

Routing
-------

Global routing ran incrementally on M2 to M4. The ten nets whose pins changed lost their wires
and were routed again. The router's own hooks (``tools/eco_hooks.tcl``) held them to M2 to M4:
with the global route alone, ``_06458_`` came out on M5. The detailed router needed two
iterations (12 violations, then 0) and left 0 markers. In the run of record (commit 89c2ef0) it took
6.5 s of wall time, and the ECO from mapping to routing took 9 s. The machine was shared with other
runs. An earlier run, before the stage could fall back to other clusters, gave the same DEF
(bded5173) in 3.2 s and 6 s.

The comparison with the released DEF (``make eco-compare``, ``scripts/eco_compare.py``):

::

    components: 768558 in the start, 768558 in the ECO, 0 differ in name, master, status, location or orientation
    pins: 0 differ
    special nets: 0 differ
    nets: 27353 in the start, 27357 in the ECO, 4 added, 10 with other connections
    nets rerouted: 14
    layer  shapes removed  shapes added  nets
    M1                 21            28    12
    V1                 21            28    12
    M2                124           197    14
    V2                 48            87    14
    M3                121           188    14
    V3                 19            24     9
    M4                 31            38     9
    PASS eco-compare: no component, pin or special net changed, and no shape on V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

The 14 rerouted nets are the ten changed ones and four neighbours that the router moved on M1 to
M4 (``_11536_``, ``_14015_``, ``_14016_``, ``net2087``). ``_11536_`` and ``net2087`` reach M6,
but their shapes from V4 up are unchanged. ``make eco-compare-fault`` breaks copies of the ECO's
DEF. With one cell moved by a site it fails on ``1 components differ``, and with one M5 segment
made a track longer it fails on ``M5 changed on 1 nets (_00011_)``.

Timing
------

These are the flow's figures from ``22_eco_timing.tcl``, with one session for each mode and
corner. The before column is from the released top, and the after column from the ECO.

=====================================================  ===========  ===========  ============  ===========
figure (ps)                                            func before  func after   shift before  shift after
=====================================================  ===========  ===========  ============  ===========
worst setup at SS                                      +15.1        +15.1        +416.1        +416.1
worst hold at FF                                       +10.1        +10.1        +10.1         +10.1
setup at SS, strobe -> limit, worst of 4               +713.5       +677.4       +9713.5       +9677.4
hold at FF, strobe -> limit, worst of 4                +46.9        +62.5        +46.9         +62.5
setup at SS, strobe_previous -> limit, worst of 4      none         +692.3       none          +9692.3
hold at FF, strobe_previous -> limit, worst of 4       none         +57.2        none          +57.2
setup at SS, flop D                                    none         +819.0       none          +9819.0
hold at FF, flop D                                     none         +35.7        none          +35.7
hold at FF, flop SI                                    none         +21.3        none          +21.3
hold at FF, ``u_cdc.snapshot_ack/SI``                  +21.2        +16.7        +21.2         +16.7
=====================================================  ===========  ===========  ============  ===========

The edge detection costs the strobe's paths to the limit 36 ps of setup and adds 16 ps of hold.
No worst figure moved except the worst setup at FF in functional mode (+151.7 to +150.6 ps), which
no bar reads. Shift-mode setup is against the 10 ns shift clock, and "none" marks a path that the
released top does not time. Every touched path and every worst figure meets the bars: setup at SS of at least 10 ps and hold at
FF of at least 5 ps, in both modes. The target checks this.

Sign-off ran on that DEF: ``signoff run signoff/ancud_ldpc_eco.toml --only frozen,slack,routing,equiv --out
build/signoff_eco/top_eco -j 4`` on the ECO layout. This is the release 1.3 configuration, whose
``[frozen]`` keeps base layers, ports, pins, pin order and outline, and V4 to M9:

::

    PASS  frozen       15 of 15 items passed, 288 s
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 14
    PASS  equiv        6 of 6 items passed, 349 s
            6554 of 6554 registers' next states proved equal to the synthesised netlist
    PASS  slack        36 of 36 items passed, 539 s
            setup 0.018741 ns (func, SS), hold 0.008302 ns (func and shift, FF)
    PASS  routing      6 of 6 items passed, 707 s
            0 of 27357 signal nets open, 0 violations, 0 shorts

Whole sign-off
--------------

The whole sign-off of the ECO layout ran next, with the release bars, on the same DEF
(``make signoff-top-eco``, commit 91626cd, build folder of the working checkout). Every check
passed but ``record``, which had no figures of ``ancud_ldpc-eco`` yet; commit 89a5cd4 adds them to
runs/signoff.csv from this run.

::

    PASS  frozen       15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF FAIL ancud_ldpc-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

=================================  ================  ================
figure                             released top      top of 1.3
=================================  ================  ================
setup at SS (func / shift)         +18.7 / +434.9    +18.7 / +434.9
hold at FF (func and shift)        +8.3              +8.3
power at peak                      266.515 mW        266.517 mW
wire length                        548,714 um        548,727 um
timed endpoints                    33,350            33,354
synthesized cells                  15,335            15,380
mutants caught, all / control      93.3% / 90%       90% / 90%
=================================  ================  ================

The synthesized count is that of the netlist from the patched RTL, which sign-off's ``size`` and
``equiv`` read; the routed cells are those of the released top. The mutants are drawn anew over
the patched RTL, so the two sets differ.

The own checks on the ECO layout passed in the same checkout: ``make eco-compare``,
``make eco-proof``, ``make flat-timing-eco`` (setup +15.1 ps, hold +8.6 ps, column inputs
+11.3 ps, both modes), ``make vt-share-eco`` (SLVT 4.2%, the four used spares counted as LVT
logic), ``make ir-budget-eco`` (VDD 1.70%, VSS 2.15% at 1.25 x peak), ``make hold-cells-eco``
(2,074 at the top, unchanged), ``make spare-reach-eco`` (24.82 um over the free spares),
``make spare-cells-eco``, ``make scan-flush-top-eco`` (``spare_c03_flop2`` on chain 34),
``make eco-mutants`` (six of six caught) and ``make eco-reset-4state-netlist``.

Open points
-----------

- The Yosys proof of the make targets covers the next states of ``u_budget``'s registers. The
  whole design was proved once by hand (``--scope ""``) and by sign-off's ``equiv``. Neither Yosys
  proof compares outputs, engine inputs or clocks, which sign-off's ``equiv`` does.
- No clock or scan-enable leaf with wiring on M5 or above had to be joined. The stage takes the
  nearest leaf under M5 and refuses to route a net wired on M5 again, so it has no branch
  technique. A layout whose leaves are all wired on M5 would stop the stage with that error.
- The router's layer limit of the detailed route cannot be set to M4 on this layout (it reroutes
  every net with wires above M4 and stops at the top's pins on M6 and M7), so the ECO nets are held
  to M2 to M4 by the router's own net settings (``tools/eco_hooks.tcl``), and the comparison with
  the released DEF shows that nothing changed from V4 up.
- The inverter ``_22827_`` stays in the path. The cut before it was chosen so that no gate is
  left without a load.
- The figures hold for the released top c688ba80. A new release of the top needs ``make
  route-top-eco`` again, and the patch is derived anew from its netlist.
