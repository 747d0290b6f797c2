Register-file clocks ahead of the registers, three attempts
===========================================================

The plan has the register files clocked ahead of the registers by an offset set at the fast
corner, so that the 50 ps input hold of the register files is met without hold buffers. We tried
three ways of building that offset into the engine's tree, each on the tree of stage ``13_cts``
(commit 233dd3a, placed engine of this session), and timed the result with placement estimates
at FF. None reached the offset, and stage ``14_repair`` is back to the tree as built.

The tree as built
-----------------

Each register file's read and write clocks come from a clock gate (ICGx1) in its wrapper, and
the tree builder puts a BUFx16f behind each gate. Along one write clock at FF the arrivals are
28.9 ps at the root buffer, 49.0 ps at the first level, 83.8 ps at the leaf buffer, 105.1 ps at
the gate's output and 121.9 ps at the register file.

=====================  ====================  =====================
arrival at FF          registers (7,152)     register files (44)
=====================  ====================  =====================
mean                   122.1 ps              124.1 ps
range                  115.7 to 130.6 ps     119.5 to 129.9 ps
=====================  ====================  =====================

Attempts
--------

1. Each gate's clock pin moved up the tree one buffer at a time until its register file led the
   registers' mean by 45 ps. The gates kept climbing, because each move loaded the upper nets
   with long wires, and three rounds took them to the clock port's net. The registers' mean
   then rose to 266.5 ps and the register files' to 297.6 ps, and hold repair inserted 7,191
   buffers.
2. A branch of its own from the root net, a BUFx16f for each of four groups of eleven gates at
   the group's centre, with the buffer behind each gate removed. The root net's wire up to the
   macro rows took about 30 ps, and an ICGx1 driving a register file's clock pin alone takes
   about 65 ps, so the register files came out later (mean 158.3 ps, against 129.2 ps at the
   registers). With the buffer removed and the gate sized up to ICGx4, the register files came to
   121.4 ps, 0.7 ps ahead; moving those gates one level up made them later (138.8 ps) and spread
   the registers to 184.5 ps.
3. A clock latency of -75 ps (the SS equivalent of 45 ps at FF) on the gates' clock pins, with
   the tree builder told to build latencies as skew. It timed those pins as ideal (CTS-0940),
   lengthened the whole tree to 258.7 to 276.5 ps, and built no lead. On the register files'
   own pins the latency changed nothing.

What the hold repair pays for
-----------------------------

Before repair, 1,284 endpoints fail hold at FF on the tree as built. The register files' share
is small, and the load inputs with their 0 ps minimum input delay are the largest group.

=================================  =========  ===============
endpoints failing hold at FF       count      mean slack
=================================  =========  ===============
load registers, data pins          411        -27.6 ps
lane registers, scan pins          404        -2.0 ps
register files, write data         364        -8.1 ps
register files, read address       10         -3.5 ps
other                              95         -1 to -28 ps
=================================  =========  ===============

The offset stays open in the specification (doc/plan.rst, Clocking) with this record as its
cause. A lead of 45 ps needs the gates driven from within one buffer of the root with strong
drive at short wires, which the tree builder does not offer for gated branches.