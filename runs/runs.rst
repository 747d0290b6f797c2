Runs
====

Runs at SS with 5% OCV and 30 ps setup uncertainty: placed runs with ideal clocks, and the
routed engine with its tree and extracted parasitics as sign-off times it (hold at FF).
Overflow is the global route's after rip-up, DRC the router's markers. Area is the die and
the standard-cell utilization that the flow reports.

==========  ===============================  ==========  =======  ==========  ====  ========  ===  ===============================
level       run                              stage       WNS ps   TNS ps      hold  overflow  DRC  area
==========  ===============================  ==========  =======  ==========  ====  ========  ===  ===============================
engine      first placement, first RTL       placement   -363     -77,900           0              141.3 x 125.8 um, 47.1%
engine      r1 (area rework)                 placement   -350.8   -97,584                          27,805 cells
engine      r3 (write-back a cycle deeper)   placement   -150.8   -3,179                           28,830 cells
engine      r7                               placement   -71.7    -1,718            0              133.9 x 118.8 um, 47.0%
engine      r13                              placement   +1.9     0                                29,703 cells
engine      r20, commit 505cfc5              placement   +18.3    0                 0              135.6 x 120.4 um, 47.0%
engine      first route, commit d265cf5      GDS         +94.8    0           +2.3  0         30   135.6 x 120.4 um, 68% after repair
engine      placement, commit 233dd3a        placement   -5.7     -14.3                                135.6 x 120.4 um
engine      placement, layout of 0f76b3e     placement   -47.6    -305.2                               135.6 x 120.4 um
engine      strip and band straps, 0f76b3e   GDS         +55.3    0           +6.8  0         0    135.6 x 120.4 um, 38,848 cells
top         first RTL, eight engines         placement   -741     -80,600           0              583.2 x 292.1 um
top         tracker re-pipelined             placement   -88.2    -1,700            0              553.8 x 278.1 um
top         seven engines                    placement   -107.5   -4,300                           553.8 x 278.1 um
top         ingress region                   placement   -69.9    -181              0              560.7 x 281.3 um
top         head copy, commit 1c2194c        placement   +100.1   0                 0              560.7 x 281.3 um, 1.993:1
top         eight engines, commit 233dd3a    RTL bench                                             255,759 cells in all, synthesis
top         first route, commit f8583a2      GDS         +0.5     0           +3.9  0         0    560.7 x 281.3 um, sign-off failed 6 checks
top         grid and tree fixes, 6f71336     GDS         +12.6    0           -1.0  0         0    560.7 x 281.3 um, 33,379 cells
top         checkerboard and ECO, d6c0d52    GDS         +12.4    0           +2.8  0         0    560.7 x 281.3 um, VSS 1.26%, VDD 1.06%
both        release 1.0, make signoff        GDS         +12.4    0           +2.8  0         0    SIGNOFF PASS at both levels, dd6d310
engine      hold recovery r4                 GDS         +96.7    0           +3.7  0         0    1,359 hold cells, sign-off --only
top         hold recovery r4                 GDS         +16.7    0           +4.3  0         0    1,366 hold cells, sign-off --only
engine      hold recovery r6                 GDS         +96.5    0           +6.2  0         0    1,063 hold cells, sign-off --only
top         hold recovery r7                 GDS         +15.3    0           +6.9  0         0    1,263 hold cells, sign-off --only
top         hold recovery r8                 GDS         +8.9     0           +8.3  0         0    1,880 hold cells, sign-off --only
top         hold recovery r9                 GDS         +20.4    0           +8.3  0         0    1,880 hold cells, sign-off --only
both        release 1.1, make signoff        GDS         +20.4    0           +8.3  0         0    SIGNOFF PASS at both levels, fc2eecf
engine      spares, 6c559f8                  GDS         +95.2    0           +6.4  0         0    27 clusters, 1,034 hold cells, whole sign-off
top         spares pushed out of region      GDS         +13.8    0           +6.3  0         0    flow figures, reach 47.8 um, 2,705 hold cells
top         spares in the region's group     GDS         +27.7    0           -2.3  0         0    flow figures, 1,800 hold cells
top         hold pass at FF alone            GDS         +16.7    0           +0.7  0         0    1,986 hold cells, sign-off --only
top         same, 6 ps ingress guard         GDS         -2.9     0           +10   0         0    flow figures, 2,149 hold cells
top         two-corner hold pass, d5d9440    GDS         +18.7    0           +8.3  0         0    2,074 hold cells, sign-off --only
engine      spare ECO trial, d5d9440         metal ECO   +95.2    0           +6.4            0    frozen: 0 cells changed, 4 nets rerouted
top         spare ECO trial, d5d9440         metal ECO   +18.7    0           +8.3            0    frozen: 0 cells changed, 4 nets rerouted
top         release 1.3 ECO, 89c2ef0         metal ECO   +18.7    0           +8.3            0    0 cells changed, 14 nets on M1-M4, whole sign-off
all         release 1.3, make signoff        GDS, ECO    +18.7    0           +8.3  0         0    SIGNOFF PASS at all three, 89a5cd4
six         derivative, 8 bump columns       placement   +63.1    0                 0              419.0 x 281.3 um, 1.489:1, 496ee17
six         derivative, 8 bump columns       GDS         +26.3    0           +8.3  0         0    VSS 1.42% over 1.4%, whole sign-off
six         derivative, 9 bump columns       GDS         +26.9    0           +7.6  0         0    VDD 0.90%, VSS 1.10%, 7570de3, whole sign-off
grade       engine at 909 ps, 41eeee7        placement   -100.9   -1,890.5                         135.6 x 120.4 um, lane loop only past 5%
grade       engine at 909 ps, 10.5 ps ECO    GDS         +19.9    0           +8.3  0         0    SIGNOFF PASS, release bars, 3.7% SLVT
grade       top, names only                  GDS         -138.1               +7.7  0         0    sign-off --only, ingress pins
grade       top, ingress gates from ready_q  GDS         -48.1                +7.9  0         0    sign-off --only, entries 15-31 ps early
grade       top, FF trim of hold cells       GDS         -31.8    0           +9.9  0         0    flow figures, 6e4a84bb
top         first mend of 1.4.1, b7e58c3f    GDS         +17.2    0           +8.3  0         0    sign-off at 4 cores, stopped in drc
six         first mend of 1.4.1, 485627a9    GDS         +21.2    0           +10.1 0         0    flow figures, not kept
top         release 1.4.1, 321ef06d          GDS         +10.1    0           +7.9  0         0    1,387 hold cells, whole sign-off
six         release 1.4.1, d8f94c9d          GDS         +36.5    0           +5.7  0         0    1,604 hold cells, whole sign-off
all         release 1.4.1, make signoff      GDS         +10.1    0           +5.7  0         0    SIGNOFF PASS at all three, 04389d7
==========  ===============================  ==========  =======  ==========  ====  ========  ===  ===============================

Records of the runs that decided something:


- ``trial_synthesis.rst``: cell counts by unit and the engine count
- ``engine_placed_timing.rst``: the engine from -351 ps to +18 ps
- ``top_placed_timing.rst``: the top from -741 ps to +100 ps
- ``bench_cfg_reset.rst``: the register-port reset bug found by the bench
- ``equivalence.rst``: the equivalence check's unknowns and the placed netlist
- ``engine_first_route.rst``: the engine from placement to GDS and its first sign-off
- ``engine_count.rst``: eight engines instead of the sizing rule's seven, for the uplink rate
- ``engine_macro_clock.rst``: three attempts at clocking the register files ahead of the registers,
  and why the offset stays open
- ``engine_clean_route.rst``: the routing strip under the macro stacks and the band's M6 straps,
  which give a clean route and a drop within the engine's share
- ``scan_shift_reset.rst``: the shift through every chain at both levels and the four-state reset
  runs, each with its bad inputs
- ``top_route.rst``: the top from the clock tree to GDS, and its first whole sign-off
- ``top_grid_checker.rst``: checkerboard bumps, the drop of both rails before and after
- ``top_hold_eco.rst``: hold repair on the routed top, with the flow's and sign-off's figures
- ``release_signoff.rst``: ``make signoff`` on a clean checkout of each release, 1.0 to 1.3
- ``ir_maps.rst``: the drop maps of both levels at 1.25 times the peak, before the checkerboard
  bumps, and the sum of both levels at the worst engine
- ``handoff.rst``: the hand-off views of both levels, and their timing from the handoff folder
  alone, equal to both sign-off runs' figures
- ``hold_recovery.rst``: the hold endpoints by class before repair, the cause of each class and its
  fix, from 59,581 hold cells in the chip to release 1.1's count
- ``spare_cells.rst``: the first layouts with spares, the ingress clusters pushed out of their
  region, and the top's hold pass after the routed ECO
- ``spare_eco_trial.rst``: an inverter pair of spare cells wired into one net of each routed level
  in metal alone, judged by sign-off's frozen, slack and routing checks
- ``spare_use.rst``: the own checks that tell used spares from free ones, on the released top, the
  trial ECO and the top of release 1.3
- ``top_eco_strobe.rst``: release 1.3, the deadline strobe's edge detection made on the routed top
  in metal alone from spares, its derived patch, routing under M5 and whole sign-off
- ``top_fix.rst``: release 1.4.1, the two faults of the top's RTL, their mend and tests, the new
  layouts of both tops and the sign-off's memory at 4 cores
- ``speed_grade.rst``: the 1.1 GHz speed grade of release 1.5, the released layouts timed at
  909 ps, the ingress window and the layouts that narrowed it, the grade's engine, grid and
  sign-off runs
- ``derivative.rst``: the six-engine derivative of release 1.4, its layout from the engine's
  hand-off, the hand-off gaps, the bump columns that the drop needed, its sign-off
