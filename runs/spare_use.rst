Used and free spares in the own checks
======================================

A metal-only ECO wires spares into logic and leaves their instance names as they were, so a name
that starts with ``spare_`` no longer tells a spare. The own checks now use one rule, in
``scripts/spare_use.py`` and ``scripts/spare_use.tcl``: a spare is used once an output pin of it is
on a net, whatever the net, and from then on it counts as design logic everywhere. A used spare
flop is a functional flop that must sit on a scan chain with its SE on the scan-enable tree. A tie
cell of a cluster is used once its net reaches anything but a free spare. Only free spares count
as spares.

What each check does with the rule
----------------------------------

=====================================  ============================================================
check                                  used spares
=====================================  ============================================================
``spare-cells``                        table of placed, used and free spares by master; mix, ties
                                       and share over free spares; each used spare listed with its
                                       pins; ``--max-used 0`` on the released layouts
``spare-reach``                        clusters served by their free spares only; used spares are
                                       cells that need a cluster within 30 um
``vt-share-final``                     used spares count in the SLVT share, free ones stay aside
``hold-cells``, ``hold-cell-classes``  free spares counted apart, used ones among the design cells;
                                       ``hold-cells`` reads the DEF that the sign-off run read
``check-floorplan`` (scan)             used spare flops count as scan flops and join the clock plan
``scan-flush`` (trace)                 a used spare flop must be on a chain; its chain, place and
                                       clock are printed
``handoff``                            the spare lists carry a ``used`` column
=====================================  ============================================================

Each of these has an ``-eco`` target that reads the top of release 1.3 from ``ECO_TOP_LAYOUT``
(``build/pd/top_eco`` by default): ``spare-cells-eco``, ``spare-reach-eco``, ``vt-share-eco``,
``hold-cells-eco``, ``hold-cell-classes-eco`` and ``scan-flush-top-eco``. The checks of the
released top read ``CHECK_TOP_LAYOUT`` (``build/pd/top``).

Results
-------

We ran the checks on three top layouts: the released top (``build/pd/top/final.def``, sha256
``c688ba80``), the spare ECO trial written from it by ``flow/top/21_spare_eco.tcl`` into a copy
(``479cc970``, two inverters of ``spare_c12`` wired as a pair into ``_15902_``), and the first
layout of the release 1.3 ECO (``build/pd/top_eco/final.def``, ``bded5173``).

============================  ==================  ==================  ==================
top                           released            trial ECO           release 1.3 ECO
============================  ==================  ==================  ==================
spares placed / used / free   1,534 / 0 / 1,534   1,534 / 2 / 1,532   1,534 / 4 / 1,530
used                          none                INVx1 2             SDFHx1, INVx1,
                                                                      NAND2xp5, NOR2xp33
free spare area               144.52 um2, 3.42%   144.43 um2, 3.42%   143.99 um2, 3.41%
clusters with every kind      59 of 59            59 of 59            59 of 59
reach over free spares        24.82 um            24.82 um            24.82 um
SLVT share                    1,077 of 25,850     1,077 of 25,852     1,077 of 25,854
hold cells by class           2,074               2,074               2,074
top scan flops (own)          6,545               6,545               6,546
============================  ==================  ==================  ==================

The release 1.3 ECO uses four spares of ``spare_c03``. The scan trace of its netlist
(``make scan-flush-top-eco``) finds ``spare_c03_flop2`` on chain 34, the 281st flop from
``scan_out[34]``, clocked from ``clk_core``. That chain grew from 1,289 to 1,290 flops and no longer
inverts, and the testbench shifted 63,586 flops through the 38 chains in 2,111 cycles
(``SCAN PASS``). The engine's figures did not move: 702 free spares, 24.37 um of reach, SLVT 0.1%,
1,034 hold cells.

Hand-off of the ECO top
-----------------------

``make handoff`` takes the top from ``HANDOFF_TOP_LAYOUT`` (``build/pd/top_eco``) once its DEF is
there, with the sign-off run ``build/signoff/ancud_ldpc_eco`` and ``signoff/ancud_ldpc_eco.toml``
with the two files it includes, and adds ``ancud_ldpc.eco.rst``. On the first ECO layout the change
list (``scripts/handoff.py eco``, 36 s) gives the four used spares of ``spare_c03`` with what each
drives, 14 nets (4 added, 6 rewired, 4 rerouted) and the changed masks:

=====  ==============  ============  ====
layer  shapes removed  shapes added  nets
=====  ==============  ============  ====
M1     21              28            12
V1     21              28            12
M2     124             197           14
V2     48              87            14
M3     121             188           14
V3     19              24            9
M4     31              38            9
=====  ==============  ============  ====

Every other metal and via layer keeps every shape.

With no sign-off run of the ECO top yet, we ran its ``slack`` check alone (``signoff run
signoff/ancud_ldpc_eco.toml --only slack``, 530 s, setup +18.7 ps at SS, hold +8.3 ps at FF) and the
whole handoff into a scratch folder with that run in place of the top's
(``HANDOFF``, ``HANDOFF_WORK`` and ``RUN_ancud_ldpc`` set on the command line, 15 minutes). The
GDS check found eight engines in the ECO top's GDS, the spare list marks the four spares of
``spare_c03`` as used, and ``handoff-timing`` read all 24 setup and hold figures of both levels
back within 0.001 ps. ``handoff-timing-fault`` missed 12 figures with each spoilt SPEF, and
``handoff-gds-fault`` refused the engine's GDS. That run gave the SDC sessions ``HANDOFF_DIR``,
which they lacked, so until then they read ``build/handoff`` whatever ``HANDOFF`` named.

Fault runs
----------

Each changed check was seen to fail on a bad input:

- ``spare-cells-fault``: the placed engine with ``spare_c02_inv0``'s output on a net fails with
  ``3 spares used, at most 0`` (the inverter and the two ties whose nets now reach it), and its
  table reads INVx1 162 placed, 1 used, 161 free.
- ``spare-reach-fault``: every spare of the three clusters nearest the farthest cell wired up in
  memory leaves 44.89 um to the nearest free cluster, against 30 um.
- ``vt-share-fault``: one SLVT spare inverter passes a 0% limit while free and fails once used.
- ``check-floorplan-fault``: a used spare flop off the chains gives ``7130 of 7131 flops``.
- ``scan-flush-fault``: a free spare flop with its output on a net is refused by the trace as a
  scan flop on no chain.
- ``hold-cells-fault``: the engine's table with the placed DEF from before the spares went in
  fails with ``spare_c00_aoi0 ... is in no DEF given``.
- ``handoff-eco-fault``: the released top against itself has no change to list, and the engine
  against the top changes the base layers; both are refused.

Not run
-------

``hold-cells`` and ``hold-cells-eco`` need the tops' sign-off power tables, which were not there.
On the engine's own sign-off run (SIGNOFF PASS on ``952da7db``) the hold-cell count gave 1,034
cells and 702 free spares, ``hold-cells-fault`` failed each of its four bad inputs (among them the
table with the DEF from before the spares went in), and ``spare-cells`` gave the free spares'
leakage as 466.2 nW, 1.11% of the engine's. The free spares' power and ``make handoff`` into ``build/handoff``
wait for the ECO top's whole sign-off run: without it the handoff stops at its first step (``no
sign-off report build/signoff/ancud_ldpc_eco/report.json``). The scan part of
``check-floorplan`` is meant for placed DEFs. On the routed tops, released and ECO alike, its chain
trace ends early (``chain 35 ends at ''``), so its verdicts were not used for the ECO.
