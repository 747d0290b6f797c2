Engine from placement to GDS, first pass
========================================

We took the placed engine of commit 505cfc5 (30,052 cells) through the clock tree, repair,
global and detailed routing, fill, extraction and the GDS merge (``make route-engine``,
stages ``13_cts`` to ``18_final`` of ``flow/engine``), and ran
``signoff run signoff/ldpc_engine.toml --only slack,electrical`` on the result.

Cause and fix
-------------

The router first stopped with 1,290 markers, 666 of them at the pin edge of the 128x64
register files. An M5 track crossed their 24 nm pins, so vias landed on the pins and touched
the macro's M4 obstruction and supply stripes. Stage ``16_route_detail`` now keeps M5 off
every macro's pin column while routing, which left 82, and further calls of the router that
continue from the existing wires brought them to 30. All 30 are spacing between macros that
stand back to back 10 nm apart (10 markers each on M1, M2 and M3), which comes from the
macro placement in ``2_macros``, not from the routing.

The first sign-off of the routed engine failed shift-mode hold by 38 ps on four ``scan_in``
paths, which the flow's own mode had held at 0, and electrical on 7 ports without a buffer.
Stages 14 and 15 now time the scan inputs for hold and buffer the ports.

Figures
-------

=======================================  ===================================
item                                     value
=======================================  ===================================
clock tree                               470 buffers, 5 levels, 206 to 223 ps, skew 16.8 ps
register files against registers (SS)    210.0 ps against 208.2 ps mean arrival
hold buffers after the tree              6,003 (5,918 HB delay cells)
global route                             0 overflow, 398,680 um of wire
router markers                           30, macro-to-macro spacing
routed setup, func SS (flow, extracted)  +75.4 ps
routed hold, func FF (flow, extracted)   +1.5 ps
SLVT cells                               196 of about 38,500
=======================================  ===================================

Sign-off (``--only slack,electrical``)::

    FAIL  electrical   11 of 13 items passed, 366 s
            fail slew/func/SS: 14 pins over; worst hold3140/A 0.3639 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 367 s
    figures: period_ns=1 setup_slack_ns=0.094799 hold_slack_ns=0.002303

Not checked: the ``routing``, ``drc``, ``lvs``, ``clocks``, power and IR checks of sign-off.
The router's third call that cleared the last M5 shorts was run from a scratch copy and then
added to the stage; the stage has not been run end to end in that form. The 6,003 hold
buffers (mostly on load inputs with a 0 ps input minimum, scan inputs and macro write data)
are many and wait for the port hold budgets to be looked at.
