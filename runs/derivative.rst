Six-engine derivative (release 1.4)
===================================

The derivative ``ancud_ldpc6`` is release 1.3's function at ``ENGINES = 6`` on a die of its own,
laid out by the top's flow with the engine and column counts as settings and fed with the engine
only through the engine's hand-off. This record covers the working layout and sign-off of the
derivative, the hand-off gaps that it found, and the check that the eight-engine tops still
rebuild unchanged. The release 1.4 run of commit 950f5c7 rebuilt the same DEF (9b0a6865) and
signed it off with the same figures (release_signoff.rst)::

    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Sources and function
--------------------

``make derivative-sources`` copies ``rtl/`` and ``tb/`` to ``build/derivative/src`` and applies
the three patches of ``eco/`` and then ``derivative/engines6.patch``, which sets ``ENGINES`` to 6
and names the top ``ancud_ldpc6`` (the benches instantiate it under that name). Both tops can
therefore stand in one library. The file keeps its name, ``ancud_ldpc.sv``.

No RTL fix was needed at six engines. Synthesis warns (SV-276) that two reads of the dispatcher,
``free_ahead`` and ``credit``, can pass the end of their six-entry arrays. After reset
``last_engine``, ``choice`` and ``target`` stay in 0 to 5, so the reads stay in range; ``make
derivative-range-proof`` proves the seven read assertions by k-induction with every input free,
and fails with the wrap-around term removed or with ``choice`` reset to 6. At eight engines the
arrays have 2^3 entries and the warning does not arise. Before the first reset, or after a scan
shift, those registers can hold 6 or 7, and the netlist then reads whatever synthesis built.

Sign-off's bench on the derivative (``make derivative-bench``, which also checks the engine count
against the RTL and the uplink figure against its goal) passes all twelve runs:

=================================  ==============  =======================
figure                             six engines     eight engines (1.3)
=================================  ==============  =======================
``bench_engines``                  6               8
``r56_codewords_per_second``       5.5096 M        7.346 M
iteration, rate 5/6 / rate 1/2     123 / 215       123 / 215
codeword, rate 5/6 / rate 1/2      1,089 / 1,720   1,089 / 1,720
load-and-drain overhead            0               0
=================================  ==============  =======================

Its fault run builds the derivative at eight engines, whose bench passes at 7.35 M and whose
figure check then fails on the engine count.

Layout
------

``make route-derivative`` runs the top's stages with ``PD_BUILD=build/pd6`` and
``TOP_DESIGN=ancud_ldpc6 TOP_ENGINES=6 TOP_COLUMNS=3``. The settings derive the engine slots,
the spare sites of the column stages and the scan ports of chains without an engine from the
counts. Three changes apply only to a die other than the eight-engine one: the bump columns are
centred on the die, the outline check's window is 1.45 to 1.55, and the egress output stage,
register port and status block are fenced at the east end of the spine (region ``egress_east``,
376.704 to 419.040 um), as the ingress is at the west end (``ingress_west``, 0 to 46.224 um).
Without that fence the placer put the register port at x = 203 um and the egress at 245 um, a
third of the die from their pins, and left the east third of the spine nearly empty.

The first run read the engine's views from release 1.3's hand-off folder and a clock table with
the values that ``make handoff-engine`` later wrote (187.9, 142.8 and 117.3 ps at SS, TT and
FF); once ``build/handoff/ldpc_engine`` existed, ``make route-derivative`` copied its views and
clock table again, found every stage's key unchanged and only merged the GDS again.

==========================  ===========  ===========  ==============================
stage                       setup ps     hold ps      note
==========================  ===========  ===========  ==============================
placement (9_place)         +63.1                     +53.6 without the east fence
clock tree (13_cts)         +21.8        +4.6
global route                +11.2        -4.6         overflow 0 after rip-up
detailed route                                        0 violations
route repair                +28.2        -2.4
hold ECO, func / shift      +29.5        +6.7 / +7.1
routed, SS / FF, func       +30.0        +10.0        ``19_timing``
routed, SS / FF, shift      +497.8       +9.6
==========================  ===========  ===========  ==============================

The placement took 28 s and the clock tree to the timing views 12 min 51 s at eight threads,
8 min of it in detailed routing, where the router's exact solver spent 480 s on one last
violation. The die is 419.040 x 281.340 um (1.489:1) with 550,698 instances, fill included.

Scan: the top's own flops fill five chains (chain 32 with 101 flops on ``clk_cfg``, chains 33 to
36 with 1,447 or 1,448 on ``clk_core``), and the engines' 24 chains (4e to 4e + 3 for engine e)
hold 1,782 or 1,783 flops each. Chains 24 to 31 and 37 to 39 are tied off. ``make
scan-flush-derivative`` traces and shifts all 29 chains on the routed netlist with the engine's
hand-off netlist: 48,671 flops, the longest chain 1,783, in 2,111 cycles.

Bumps: nine columns from 9.5 um at 50 um and six rows from 25 um, 27 VDD and 27 VSS (see Drop).

Eight-engine tops
-----------------

The settings change keeps every decision of the eight-engine die. A clean clone of commit 39fe623
(``/var/cache/ancud-ldpc-8check``) rebuilt the top with ``make route-top`` (11 min 13 s) to
``final.def`` c688ba80, release 1.2's, and then ``make route-top-eco`` (5 min 41 s) to bded5173,
release 1.3's. The placed stages matched the working build's byte for byte.

Hand-off gaps
-------------

The derivative's layout and sign-off needed two views that the engine's hand-off did not have,
both added by ``make handoff-engine`` (doc/integration.rst, Hand-off):

- the engine's sign-off report, which sign-off's ``levels`` check of the derivative reads;
- the engine's mean clock arrival at its registers at each corner (``ldpc_engine.clock.csv``),
  against which the top's clock tree and port budgets are balanced. The eight-engine top reads it
  from the engine's layout.

The first working sign-off of the derivative read the views from a temporary copy of release
1.3's hand-off folder. Its ``levels`` check failed ("no run of its own has judged this GDS"),
because that folder's GDS is another merge of the same DEF, equal by content but not by bytes, and
without that run the engines' power was missing from the derivative's power and drop (3.921 mW in
all). The ``ir-budget`` and ``ir-maps`` checks now fail a run whose engines carry no power.

Drop
----

The first layout had eight bump columns centred on the die, from 34.5 um. Its working sign-off
(commit 496ee17, with the hand-off of ``make handoff-engine``) failed one check:

::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 1.4177 % (at most 1.4), 9.92 mV at g_engine[1].u_engine (67.824, 75.627)

VDD read 7.97 mV (1.14%). The resistor sheet had given 6.8 mV on both rails for that map, so
sign-off read 1.17 and 1.46 times the sheet, where the eight-engine die had read 1.20 and 1.26.
Engine 1, in the south-west, had VSS bumps at (34.5, 75), (84.5, 25) and (134.5, 75) um, and its
current gathered between bumps 50 um apart in both directions. The next layout centres as many
columns as keep every point within half a pitch of a column: nine, from 9.5 um, 27 bumps a rail.
Only the grid stage's column offset changed, so the placement and the tree came out as before
and the flow's slack within 0.1 ps.

=========================  ==================  ==================
drop at peak, top share    eight columns       nine columns
=========================  ==================  ==================
VDD                        7.97 mV (1.14%)     6.30 mV (0.90%)
VSS                        9.92 mV (1.42%)     7.67 mV (1.10%)
1.25 x, with the engine    not run             VDD 1.50%, VSS 1.95%
=========================  ==================  ==================

Sign-off
--------

The working sign-off of the nine-column layout (commit 7570de3, DEF 9b0a6865, ``signoff run
signoff/ancud_ldpc6.toml --release``, 46 minutes) passed every check but ``record``, since
``runs/signoff.csv`` had no row for the derivative yet; ``make signoff-figures`` then wrote them.

::

    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for ancud_ldpc6: run once with --record, and commit it
    SIGNOFF FAIL ancud_ldpc6 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

==========================================  ==========================================
figure                                      working sign-off, layout 9b0a6865
==========================================  ==========================================
setup at SS, func / shift                   +26.9 ps / +514.4 ps
hold at FF, func / shift                    +9.1 ps / +7.6 ps
port registers from the mean arrival        16.5 ps
clock-pin slew at TT                        49.9 ps
mean clock arrival, clk_core, SS / TT / FF  395.5 / 299.4 / 244.7 ps
power at peak (TT)                          200.16 mW, engines 196.24 mW, own logic 3.92 mW
DRC, LVS                                    0 violations (244 of 1,218 windows); traced to pins
coverage, lines / branches                  99.96% / 99.94%
mutants, all / control                      90% / 90%
==========================================  ==========================================

The own checks on the same layout (build/checks, ``make *-derivative``):

::

    PASS flat:setup/func/slow         worst +29.967 ps, total negative 0.000 ps
    PASS flat:hold/shift/fast         worst +6.491 ps, total negative 0.000 ps
    PASS flat:column_hold/func/fast   worst +14.763 ps through 2532 ld_ and ctl_ inputs
    PASS ir:total/VDD       1.25 x (2.11 + 6.30) = 10.51 mV, 1.50% of 0.7 V against 3% (21.0 mV)
    PASS ir:total/VSS       1.25 x (3.26 + 7.67) = 13.66 mV, 1.95% of 0.7 V against 3% (21.0 mV)
    PASS hold-cells ancud_ldpc6 1590 cells, at most 2500
    PASS hold-cells chip 7794 cells, at most 17500
    PASS vt:share SLVT 691 of 22140 cells (3.1%), LVT 21449, RVT 0, limit 32%
    PASS spare:reach top final 23.74 um at most over free spares, limit 30 um
    PASS spare:cells ancud_ldpc6 1118 free and 0 used spares in 43 clusters, 2.88% of the cell area free
    SCAN PASS

Hold cells by class: 1,507 on the ingress port inputs, 55 on scan inputs, 26 register to
register, 2 on engine outputs. The worst flat hold is inside an engine: with the engine's
sign-off SPEF from the hand-off it reads +6.5 ps, where the eight-engine top's flat timing, with
the engine's flow SPEF, reads +8.6 ps.

Peak memory of the working sign-off, summed over its process tree every 2 s
(``scripts/peak_memory.py``): 40.0 GB, with the machine at 40.8 GB, while the own checks above ran
beside it; the first layout's sign-off peaked at 41.5 GB (machine 42.6 GB).

Not checked here: the engine's own figures, which come from its release run; the memory of the
two netlist simulations of the derivative, which ran from results already made.
