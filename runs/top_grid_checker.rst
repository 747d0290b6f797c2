Top grid: checkerboard bumps
============================

The top's whole sign-off on the layout of commit 6f71336 failed ``ir`` on VSS, 1.70% (11.9 mV
at 0.7 V) against the top's share of 1.4%, while VDD read 1.24% on the same metal. The bump
columns alternated VDD and VSS, so the eleven columns of the 560.7 um die gave VDD six and VSS
five. The east edge lay 85 um from the last VSS column (x = 475 um) and 35 um from the last VDD
column, and the west edge 75 um from the first VSS column.

::

    FAIL  ir
            fail drop/VSS: 1.6971 % (at most 1.4), 11.9 mV at g_engine[7].u_engine (492.912, 75.627)

Fix
---

The bumps now alternate along rows and columns as a checkerboard (``flow/top/4_grid.tcl``). Each
rail has 33 of the 66 bumps, and each bump column carries four M9 straps of 1.6 um, VDD, VSS,
VDD, VSS at 4 um spacing, so that a bump of either net sits over two straps of its own net, as
before. M8 and M7 are unchanged. The specification (Power, Expected drop of the top) derives the
expected drop before the run: about 8 mV (1.1 to 1.2%) on both rails at the east engines.
``scripts/grid_sheet.py``, a resistor sheet of M7 to M9, gives 6.2 mV on VDD and 7.0 mV on VSS
at the worst engine, and reads the column layout's worst engines within 25%.

The hold ECO of ``top_hold_eco.rst`` was in the same layout (commit d6c0d52).
``signoff run signoff/ancud_ldpc.toml --only ir,power,slack,electrical`` on it:

::

    PASS  power        4 of 4 items passed, 782 s
    FAIL  ir           2 of 3 items passed, 1506 s
            fail pending/drop/VSS: nothing fails under the pending row ancud_ldpc:ir:drop/VSS: remove the row

Drop at the engines' pins at peak (TT, 0.7 V), in mV:

==========  ====  ====  ====  ====  ====  =====  =====  =====  =============
layout      e0    e1    e2    e3    e4    e5     e6     e7     worst
==========  ====  ====  ====  ====  ====  =====  =====  =====  =============
VDD before  6.59  7.02  7.93  8.37  8.17  8.66   4.26   5.28   8.66 (1.24%)
VSS before  7.73  8.64  5.49  6.33  9.58  10.25  11.10  11.88  11.88 (1.70%)
VDD after   5.29  6.34  6.25  7.00  6.90  7.45   5.78   5.70   7.45 (1.06%)
VSS after   7.15  8.22  6.10  6.68  7.75  8.65   7.48   8.85   8.85 (1.26%)
==========  ====  ====  ====  ====  ====  =====  =====  =====  =============

Both rails lie within the 1.4% share, and within the estimate. VSS still reads about 1.2 mV
above VDD at the same engines. We have not traced that difference. One cause we saw is that the
VSS straps of M9 end 5 um short of the north edge, so the VSS bumps of the north row are fed
over 6 um of their footprint only. With 0.14% left on VSS we did not resize M8 or M9.

The pictures of both maps at 1.25 times peak are ``doc/images/ir_ancud_ldpc_*_before.png``
(layout 6f71336) and ``doc/images/ir_ancud_ldpc_*_after.png`` (from the whole sign-off run of
record, see the README).
