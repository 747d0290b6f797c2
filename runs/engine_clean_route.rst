Engine routed clean, and its grid mended for the drop
=====================================================

We rebuilt the engine from synthesis this session (commit 233dd3a and after) and took it to GDS
twice more, once for the router and once for the drop. Both runs use 8 threads.

Router shorts under the macro stacks
------------------------------------

With the back-to-back stacks moved 0.226 um apart (they had stood 10 nm apart), the router
still left 66 markers after its three calls, and a fourth call from the standing wires brought
them only to 54. All lay on one line at y = 51.6 to 52.1 um, the south edge of the macro stacks
and the top of the band, mostly shorts on M5 and M3 between wires that leave the register
files' pins and turn into the band. Extraction then refused the layout::

    [ERROR RCX-0577] 89 faults of the layout; no parasitics are kept.

The band's top row ran right up to the macros' M4 obstruction, so a wire coming down from a
pin column had no free M4 or V4 to turn on before it met the cells' own pins. Stage ``2_macros``
now raises the stacks by a routing strip of 1.08 um (rounded up to the M4 pin tracks) and takes
the four rows under it out, so that no cell stands there. The router then finished with no
marker in its first call, in about five minutes, and the later calls did nothing.

Drop on VSS in the middle of the band
-------------------------------------

The first whole sign-off of the clean layout failed ``ir``::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.2323 % (at most 1), 8.63 mV at clkbuf_leaf_50_clk_core (58.428, 42.12)

The band had M6 straps only below its south edge and over the macro rows, so its middle was fed
along M5 straps over 20 um or more. Stage ``4_grid`` now opens two slots for M6 strap pairs
across the band, at a third and two thirds of its height. Each pair takes 1.09 um of M6, which
leaves the band 47 um of M6 tracks for the shifter against the plan's 45 um.

Figures
-------

=====================================  ===================  ===================
item                                   before               after
=====================================  ===================  ===================
router markers                         54 (after 4 calls)   0
VSS drop at peak, typical              1.23%                0.45% (3.17 mV)
VDD drop at peak, typical              0.77%                0.32% (2.26 mV)
engine power, sign-off                 32.9 mW              32.9 mW
=====================================  ===================  ===================

The routed engine of the second run (stage logs in ``build/pd/engine/logs``):

=====================================  ==========================================
item                                   value
=====================================  ==========================================
clock tree                             423 buffers, 208.8 to 223.3 ps, skew 14.5 ps
hold buffers after the tree            4,170, and 2,088 more at global route
global route                           0 overflow, 391,696 um
router markers                         0
setup, func SS (flow, extracted)       +50.6 ps
hold, func FF (flow, extracted)        +7.1 ps
cells                                  40,398 with 11 SLVT
area                                   11,113 um2 with the macros
=====================================  ==========================================

The drop figures come from ``signoff run signoff/ldpc_engine.toml --only ir,power``; the
supply is 0.7 V at sign-off's typical corner. The hold-buffer count is still high (doc/plan.rst,
Clocking): the register files are not ahead of the registers (runs/engine_macro_clock.rst), and
the load inputs keep a 0 ps minimum input delay.
