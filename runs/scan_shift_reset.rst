Scan shift through every chain and four-state reset
===================================================

Two simulations now back the scan and reset rules of the plan (sections Scan chains and Resets
of one domain). ``make scan-flush`` shifts a pattern through every chain of the engine netlist and
of the top netlist with its eight engines. ``make reset-4state`` runs the RTL of both levels from
an unknown state through every kind of reset. Both pass. ``make scan-flush-fault`` and ``make
reset-4state-fault`` run the same checks on bad copies, and every copy fails.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain in the netlist from its ``scan_out`` bit back to a
``scan_in`` bit, through buffers, inverters and the engines' own chains. The trace fails when a
scan flop is on no chain or on two, when a chain starts at another port's index, passes through
any other cell or mixes two clocks, when a top chain does not run through chain k of engine e as
chain 4e + k, or when an SE pin is not driven from ``scan_en`` through buffers. It writes the
lengths and polarities for ``tb/tb_scan_flush.sv``. The testbench holds ``test_mode`` and
``scan_en`` high and the reset pins inactive, runs both clocks at 10 ns and drives every
functional input unknown. Each chain gets 0011 pairs, a walking one and a pseudo-random tail,
different for every chain, and each ``scan_out`` must stay unknown for exactly the chain's length
and then give the pattern with the chain's polarity. Every SDFH inverts, so a chain of odd length
inverts.

The rules take a level's routed netlist (``build/pd/LEVEL/final.v``) where it exists, else one
written from its placed database. Both were run on this session's layouts, made from the working
tree between commits e2d4eae and 3459a32: first the placed engine and top, then the routed ones
once the router had written them, the top's while its layout was being reworked. The chain table
was the same in both.

========  ======  ============================  ======  =========  ===========  ==============
level     chains  flops a chain                 tied    flops      outside      run, placed /
                                                                                routed
========  ======  ============================  ======  =========  ===========  ==============
engine    4       1,782 (0, 2), 1,783 (1, 3)    0       7,130      0            2 s / 1 s
top       38      32 engine chains as above,    2       63,585     8            6 s / 6 s
                  101 (32, ``clk_cfg``),
                  1,288 to 1,289 (33 to 37)
========  ======  ============================  ======  =========  ===========  ==============

The routed netlists carry the clock trees and hold buffers in the chains, and the zero-delay run
showed no race along the clock trees. Chains 38 and 39 are tied to 0, as in the RTL. The eight
flops outside the chains are the two reset synchronizers and the two cross-domain reset views of
``u_reset``, which the top's flow leaves out. Both runs take 2,111 shift cycles. The engine lengths equal those that the stitch
stage printed.

Four-state reset
----------------

``tb/tb_reset_4state.sv`` starts with every register unknown and every clock gate closed. Until
the first resets have ended, a gate whose enable is unknown stays closed too, so a register
behind a gate can only be reset through the reset term of the gate's enable. Data inputs stay
unknown. The top runs three times: with both resets first, with the core reset first and with the
register-port reset first. Each run then applies a core reset alone, a register-port reset alone
with an acknowledged read of ``ID`` held across it, and both resets together with a read raised
after R2. At every falling edge the testbench checks:

- ``llr_ready`` and ``out_valid`` are 0 from E3 to F of a core reset, and ``cfg_ack`` is 0 from E3
  of a register-port reset until the next access starts
- no output, data and ``scan_out`` included, is X or Z once the domain's first reset has ended
- the held read gets no acknowledge, a new read after the request fell returns ``ID``, and a read
  raised after R2 is served from F on
- every clock gate passes at least one clock edge between E3 and F of every core reset

The engine runs alone with two resets of 17 cycles, the shortest that the top gives. The
design's own assertions are off until both domains have had their first reset, because before
that their reset is unknown.

======  ===================================  ===============================  ======
run     output checks (core / cfg cycles)    gate checks                      result
======  ===================================  ===============================  ======
engine  418                                  192 (96 gates, 2 resets)         pass
both    1,505 / 373                          2,376 (792 gates, 3 resets)      pass
core    1,829 / 373                          2,376                            pass
cfg     1,487 / 453                          2,376                            pass
======  ===================================  ===============================  ======

Bad inputs
----------

``scripts/netlist_fault.py`` writes copies of the routed engine netlist into
``build/verif/scan_fault`` (on the placed netlist it chose ``gen_lane[25].lane.final_first[0]``,
with the same outcome on chain 3).
``scripts/rtl_fault.py`` writes RTL copies from the rows of ``tests/cases/reset_faults.tsv``.

================================================  ==============================================
bad input                                         result
================================================  ==============================================
SI of ``gen_lane[37].lane.value[0]`` moved to     trace: ``gen_lane[33].lane.value[5]`` is on no
the SI net of the flop ahead of it                chain; shift with the good table: chain 1
                                                  gives the pattern after 1,782 edges, not 1,783
SE of the same flop tied low                      trace: SE not driven from ``scan_en``; shift:
                                                  chain 1 wrong from cycle 1,783
engine ``running_gate`` without ``~reset_n``      the gate passed no edge during a reset
top ``u_east_gate`` without ``~rst_n``            the gate passed no edge during a reset
``ready_port`` without its reset                  ``llr_ready`` is X during the core reset
``cfg_ack`` reset by the port reset only          ``cfg_ack`` is 1 during the register-port reset
top netlist with ``scan_in[2]`` and ``[3]``       trace: ``scan_out[3]`` starts at ``scan_in[2]``;
swapped at engine 0 (probe)                       shift: chains 2 and 3 wrong
================================================  ==============================================

Before the gate check was added, the fifteen reset terms of the clock-gate enables could each be
removed without any output showing it, because the registers behind the gates hold data that
reaches no output until traffic. With the gate check, all fifteen removals fail (probe runs, two
of them kept in the table). Before the reads were added, the ``cfg_ack`` row passed, since
without an access ``cfg_ack`` is 0 anyway.

Not run and open
----------------

- The routed netlists came from layout runs still going on, and were not checked against the
  final sign-off layouts.
- The shift runs with zero delays, so it shows connectivity and polarity, not shift timing, which
  is left to the timing runs in ``shift``.
- The top's netlist came from a layout under rework, so its chain table can change with it.
- The reset runs are RTL. A gate-level reset run was not made.
- Only the clock gates and the handshake registers were taken as bad inputs for the reset run. The
  reset pipeline to the engines, the hold counters and the test-mode bypass were not.
- ``test_mode`` and ``scan_en`` are both high in the shift, so a clock gate that took only one of
  them would pass.
