Release runs: make signoff on a clean checkout
==============================================

Release 1.0
-----------

We cloned commit dd6d310 into an empty folder, linked an empty build folder and ran
``make signoff``. It took 79 minutes (real 78m55s) and ended with every step passed. Both
sign-off runs used the release bars (``--release``), and there is no pending list.

::

    route-engine: pass
    views-engine: pass
    signoff-engine: pass
    route-top: pass
    signoff-top: pass
    flat-timing: pass
    engine-utilization: pass
    vt-share-final: pass
    top-outline: pass
    ir-budget: pass

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's routed DEF of this run is byte-identical to the one of the checks of
``top_grid_checker.rst`` and ``top_hold_eco.rst``, and the engine's to the one of commit 0f76b3e,
so those runs' figures hold here too. The engine's sign-off ran beside the top's layout.

============================================  ==============================  ==============================
figure                                        engine                          top
============================================  ==============================  ==============================
setup at SS, ``func``                         +55.3 ps                        +12.4 ps
hold at FF, ``func`` and ``shift``            +6.8 ps                         +2.8 ps
clock-pin slew at TT                          24.8 ps                         47.8 ps
static drop at peak, VDD / VSS                0.32% / 0.45%                   1.06% / 1.26%
power at peak (TT)                            32.9 mW                         268.1 mW
placed cells                                  38,848                          33,626
router and DRC violations                     0                               0
coverage, lines / branches                    99.94% / 99.92%                 99.96% / 99.94%
mutants caught, all / control                 29 of 30 / 16 of 20             28 of 30 / 18 of 20
============================================  ==============================  ==============================

The own checks of the same run:

::

    PASS flat:setup/func/slow         worst +15.123 ps, total negative 0.000 ps
    PASS flat:hold/func/fast          worst +3.325 ps, total negative 0.000 ps
    PASS floorplan:utilization  47.0% against 47% +- 1.5, cells 5125 um2 over 10904 um2 of core less 5431 um2 of macros
    PASS vt:share SLVT 36 of 38848 cells (0.1%), LVT 38812, RVT 0, limit 32%
    PASS vt:share SLVT 1060 of 33626 cells (3.2%), LVT 32095, RVT 471, limit 32%
    PASS floorplan:aspect       560.7 x 281.3 um, 1.993:1
    PASS floorplan:channels     widest gap 6.05 um, limit 12.0
    PASS ir:total/VDD       1.25 x (2.26 + 7.45) = 12.14 mV, 1.73% of 0.7 V against 3% (21.0 mV)
    PASS ir:total/VSS       1.25 x (3.17 + 8.85) = 15.02 mV, 2.15% of 0.7 V against 3% (21.0 mV)

After it, in the same checkout, ``make ir-maps`` drew the maps of both levels at 1.25 times peak
(``doc/images/ir_ldpc_engine_*.png`` and ``doc/images/ir_ancud_ldpc_*_after.png``), and
``make handoff handoff-timing`` collected the hand-off views (42 files, about nine minutes) and
read their timing back from the folder alone:

::

    PASS handoff:gds ancud_ldpc holds 8 instances of ldpc_engine, 434481 shapes in ldpc_engine itself
    PASS setup_slack_func_SS_ns           +55.294      +55.294    +0.000
    PASSED: 12 of 12 figures within 0.1 ps
    PASS setup_slack_func_SS_ns           +12.374      +12.374    +0.000
    PASS hold_slack_func_FF_ns             +2.802       +2.802    +0.000
    PASSED: 12 of 12 figures within 0.1 ps

The manifest records the tree as changed in two tracked files, the engine's drop maps that
``make ir-maps`` had redrawn in the same checkout just before.

Notes of the run that are not failures: the top's mutant check could not try its survivors for
equivalence, because its synthesis step was killed (exit -9) while other runs shared the memory,
so the survivors stand as survivors; the top's DRC deck ran on 331 of the die's 1,653 windows,
as sign-off draws them; the kit has no antenna rules and no LVS device deck.


Release 1.1
-----------

We cloned commit fc2eecf into an empty folder beside a copy of the shared folder that sign-off's
lock check reads, linked an empty build folder and ran ``make signoff`` with eight threads a layout
stage. It took 76 minutes and ended with every step passed:

::

    route-engine: pass
    views-engine: pass
    signoff-engine: pass
    route-top: pass
    signoff-top: pass
    flat-timing: pass
    engine-utilization: pass
    vt-share-final: pass
    top-outline: pass
    ir-budget: pass
    hold-cells: pass
    hold-cell-classes: pass
    engine-boundary: pass
    scan-flush: pass

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed DEF files of both levels are byte-identical to those of the runs r6 (engine) and r9 (top)
of the run record Hold-cell recovery for release 1.1. A first release run, of commit 7ad6935, had
failed at both levels; that record says why.

============================================  ==============================  ==============================
figure                                        engine                          top
============================================  ==============================  ==============================
setup at SS, ``func``                         +96.5 ps                        +20.4 ps
hold at FF, ``func`` and ``shift``            +6.2 ps                         +8.3 ps
clock-pin slew at TT                          25.5 ps                         44.4 ps
static drop at peak, VDD / VSS                0.30% / 0.45%                   1.06% / 1.26%
power at peak (TT)                            32.85 mW                        267.7 mW
placed cells                                  34,071                          25,646
hold cells, area, share of own power          1,063, 71.6 um2, 0.59%          1,880, 144.8 um2, 0.62%
router and DRC violations                     0                               0
coverage, lines / branches                    99.94% / 99.92%                 99.96% / 99.94%
mutants caught, all / control                 29 of 30 / 16 of 20             28 of 30 / 18 of 20
============================================  ==============================  ==============================

The own checks of the same run:

::

    PASS flat:setup/func/slow         worst +15.380 ps, total negative 0.000 ps
    PASS flat:hold/func/fast          worst +8.589 ps, total negative 0.000 ps
    PASS flat:column_hold/func/fast   worst +11.352 ps through 3376 ld_ and ctl_ inputs
    PASS flat:setup/shift/slow        worst +368.448 ps, total negative 0.000 ps
    PASS floorplan:utilization  47.0% against 47% +- 1.5, cells 5125 um2 over 10904 um2 of core less 5431 um2 of macros
    PASS vt:share SLVT 68 of 34071 cells (0.2%), LVT 34003, RVT 0, limit 32%
    PASS vt:share SLVT 658 of 25646 cells (2.6%), LVT 24988, RVT 0, limit 32%
    PASS floorplan:aspect       560.7 x 281.3 um, 1.993:1
    PASS floorplan:channels     widest gap 6.05 um, limit 12.0
    PASS ir:total/VDD       1.25 x (2.11 + 7.43) = 11.92 mV, 1.70% of 0.7 V against 3% (21.0 mV)
    PASS ir:total/VSS       1.25 x (3.13 + 8.83) = 14.95 mV, 2.14% of 0.7 V against 3% (21.0 mV)
    PASS hold-cells chip 10384 cells, at most 22500
    SCAN PASS (engine: 4 chains; top: 38 chains, 32 through the engines)

Notes of the run that are not failures: as in release 1.0, the top's mutant check could not try
its survivors for equivalence (its synthesis was killed, exit -9, with memory shared), so they
stand as survivors; the top's DRC deck ran on 331 of the die's 1,653 windows. ``make
signoff-figures`` wrote ``runs/signoff.csv`` from this run's two reports.

After it, in the same checkout, ``make signoff-figures`` wrote ``runs/signoff.csv``, ``make
image-top-routed image-engine`` drew the routed pictures of both levels (``doc/images``), and
``make handoff handoff-timing`` collected the hand-off views (42 files) and read their timing
back from the folder alone: 12 of 12 figures of each level equal to the sign-off run's, each
within 0.001 ps (setup at SS +96.472 and +20.437 ps, hold at FF +6.197 and +8.287 ps). The
manifest records the tree as changed in the two tracked files that the first two commands had
rewritten.

Release 1.4.1
-------------

Release 1.4.1's run builds and signs off the engine, the mended eight-engine top and the derivative
(runs/top_fix.rst). The released top of 1.2, the ECO of release 1.3 and the speed grade are not in
it. We cloned each commit into an empty folder beside a copy of the shared folder that sign-off's
lock check reads, linked an empty build folder and ran ``make signoff``, on the 15-core machine with
no swap and nothing else running.

The first run, of commit 04389d7, took 128 minutes (05:33:43 to 07:41:31). All three sign-offs
passed, and 31 of the 32 own checks, with the layouts' DEFs equal to the working runs' (engine
952da7db, top 321ef06d, derivative d8f94c9d)::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc-fix: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    top-outline-fix: FAIL

``top-outline-fix`` stopped at ``ORD-0001``: the floorplan check read the engine's abstract from
``build/pd/top``, which the working tree had and a clean checkout makes only later, for the top's
sign-off. Commit 11b37c9 runs the check with the settings of the top's own layout, and adds the
mutant of sign-off's survivor 6. The run was then made again on a clean checkout of 11b37c9.

The second run, of commit 11b37c9, took 109 minutes (07:45:38 to 09:34:39) with no swap
(``swapon --show`` empty), and every one of its 43 steps passed, the 32 own checks among them.
The DEFs are those of the first run and of the working layouts (engine 952da7db with its GDS
content hash e4bdb236, top 321ef06d, derivative d8f94c9d). The record check passed in all three
sign-offs, and ``make signoff-figures`` in the release checkout wrote ``runs/signoff.csv`` equal
to the committed file::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc-fix: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The schedule that the run printed at its end (``build/checks/signoff_schedule.txt``; peaks as
for release 1.4). The top's sign-off at 4 cores took the machine to 83.5%, against the run's limit
of 98%::

    steps from 07:45:38 to 09:34:39, 109 minutes
    step                                start      end minutes  peak GB machine GB machine %  exit
    fix-sources                      07:45:38 07:45:39     0.0     0.00      0.735       1.5  0
    views                            07:45:38 07:45:38     0.0     0.00      0.722       1.4  0
    derivative-sources               07:45:39 07:45:40     0.0     0.00      0.737       1.5  0
    fix-sources-fault                07:45:40 07:45:41     0.0     0.00      0.754       1.5  0
    route-engine                     07:45:40 07:47:54     2.2     1.20      4.908       9.7  0
    fix-bench-fault                  07:45:42 07:45:47     0.1     0.60      1.607       3.2  0
    fix-cfg-after-core-reset         07:45:47 07:45:50     0.1     0.44      1.607       3.2  0
    fix-mutants                      07:45:50 07:47:54     2.1     0.86      4.837       9.5  0
    fix-reset-4state                 07:47:54 07:47:59     0.1     0.47      3.853       7.6  0
    views-engine                     07:47:54 07:48:05     0.2     0.60      3.935       7.8  0
    derivative-reset-4state          07:47:59 07:48:03     0.1     0.30      3.611       7.1  0
    derivative-range-proof           07:48:03 07:48:04     0.0     0.00      3.328       6.6  0
    engine-released                  07:48:05 07:48:17     0.2     0.37      3.088       6.1  0
    route-top-fix                    07:48:18 07:53:56     5.6     1.87     28.986      57.2  0
    signoff-engine                   07:48:18 07:59:55    11.6    26.53     29.027      57.3  0
    flat-timing-fix                  07:53:56 07:55:17     1.4     1.91     20.876      41.2  0
    engine-utilization               07:55:18 07:55:30     0.2     0.43     16.790      33.1  0
    vt-share-fix                     07:55:30 07:55:41     0.2     0.35     16.001      31.6  0
    top-outline-fix                  07:55:42 07:55:57     0.2     0.99     13.491      26.6  0
    hold-cell-classes-fix            07:55:57 07:56:00     0.1     0.55     11.799      23.3  0
    engine-boundary-fix              07:56:00 07:56:08     0.1     0.72     12.259      24.2  0
    spare-reach-fix                  07:56:09 07:56:11     0.0     0.33     11.521      22.7  0
    scan-flush-fix                   07:56:12 07:56:25     0.2     0.71     11.462      22.6  0
    fix-reset-4state-netlist         07:56:25 07:56:43     0.3     0.61     11.472      22.6  0
    handoff-engine                   07:59:55 08:03:23     3.5     2.47      3.162       6.2  0
    route-derivative                 08:03:23 08:05:23     2.0     1.74      2.459       4.9  0
    flat-timing-derivative           08:05:23 08:05:52     0.5     1.51      2.321       4.6  0
    vt-share-derivative              08:05:52 08:05:56     0.1     0.21      1.063       2.1  0
    top-outline-derivative           08:05:56 08:06:03     0.1     0.72      1.534       3.0  0
    check-floorplan-derivative       08:06:04 08:06:09     0.1     0.25      1.065       2.1  0
    hold-cell-classes-derivative     08:06:10 08:06:10     0.0     0.00      0.860       1.7  0
    engine-boundary-derivative       08:06:11 08:06:14     0.1     0.45      1.085       2.1  0
    spare-reach-derivative           08:06:14 08:06:15     0.0     0.00      0.926       1.8  0
    scan-flush-derivative            08:06:15 08:06:20     0.1     1.13      1.762       3.5  0
    derivative-reset-4state-netlist  08:06:20 08:06:32     0.2     0.93      2.226       4.4  0
    signoff-top-fix                  08:06:32 09:09:08    62.6    40.76     42.314      83.5  0
    ir-budget-fix                    09:09:08 09:09:10     0.0     0.00      1.018       2.0  0
    signoff-derivative               09:09:08 09:34:27    25.3    35.87     37.360      73.7  0
    hold-cells-fix                   09:09:10 09:09:18     0.1     0.45      2.423       4.8  0
    spare-cells-fix                  09:09:18 09:09:27     0.1     0.45      4.634       9.1  0
    ir-budget-derivative             09:34:27 09:34:28     0.0     0.00      1.089       2.1  0
    hold-cells-derivative            09:34:28 09:34:34     0.1     0.32      1.351       2.7  0
    spare-cells-derivative           09:34:34 09:34:39     0.1     0.26      1.179       2.3  0
    machine's highest sample 83.5% of 50.678 GB, during signoff-top-fix; limit under 98%

Release 1.4
-----------

We cloned commit 950f5c7 into an empty folder beside a copy of the shared folder that sign-off's
lock check reads, linked an empty build folder and ran ``make signoff`` with eight threads a layout
stage, on the 15-core machine with no swap (``swapon --show`` empty) and nothing else running. The
run took 121 minutes (18:58:07 to 20:59:34) and every one of its 47 steps passed. The released top
of 1.2 was held by its DEF (``RELEASE_TOP_SIGNOFF`` left at 0).

::

    route-engine: pass
    views-engine: pass
    signoff-engine: pass
    route-top: pass
    engine-released: pass
    eco-mutants: pass
    eco-reset-4state: pass
    derivative-reset-4state: pass
    derivative-range-proof: pass
    handoff-engine: pass
    route-top-eco: pass
    top-released-def: pass
    flat-timing: pass
    engine-utilization: pass
    vt-share-final: pass
    top-outline: pass
    hold-cell-classes: pass
    engine-boundary: pass
    scan-flush: pass
    spare-reach: pass
    route-derivative: pass
    eco-compare: pass
    eco-proof: pass
    flat-timing-eco: pass
    vt-share-eco: pass
    hold-cell-classes-eco: pass
    scan-flush-top-eco: pass
    spare-reach-eco: pass
    eco-reset-4state-netlist: pass
    scan-flush-derivative: pass
    derivative-reset-4state-netlist: pass
    signoff-derivative: pass
    flat-timing-derivative: pass
    vt-share-derivative: pass
    top-outline-derivative: pass
    check-floorplan-derivative: pass
    hold-cell-classes-derivative: pass
    engine-boundary-derivative: pass
    spare-reach-derivative: pass
    signoff-top-eco: pass
    ir-budget-derivative: pass
    hold-cells-derivative: pass
    spare-cells-derivative: pass
    ir-budget-eco: pass
    hold-cells-eco: pass
    spare-cells-eco: pass
    spare-cells: pass

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc-eco: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEFs are byte-identical to the releases' and to the derivative's working run: engine
952da7db (``engine-released``, with its GDS content hash e4bdb236 equal to the recorded one),
released top c688ba80 (``top-released-def``), top of 1.3 bded5173, derivative 9b0a6865. The
record check passed in all three runs, the derivative's against the rows of its working run.

The schedule that ``make signoff`` printed at its end (``build/checks/signoff_schedule.txt``). A
step's peak is its process tree's resident memory summed every 2 s, which counts shared pages
more than once; "machine" is MemTotal less MemAvailable at the same samples, in decimal GB, of
the machine's 50.68 GB. Steps of a second or two were not sampled (0.00).

::

    steps from 18:58:07 to 20:59:34, 121 minutes
    step                                start      end minutes  peak GB machine GB  exit
    route-engine                     18:58:07 19:02:09     4.0     1.22      1.867  0
    views-engine                     19:02:09 19:02:39     0.5     0.60      1.326  0
    engine-released                  19:02:39 19:03:13     0.6     0.42      3.709  0
    route-top                        19:02:39 19:13:59    11.3     1.90     23.181  0
    signoff-engine                   19:02:39 19:22:24    19.8    21.07     23.182  0
    eco-mutants                      19:03:14 19:04:21     1.1     0.63      9.326  0
    eco-reset-4state                 19:04:22 19:04:43     0.3     0.40     13.641  0
    derivative-reset-4state          19:04:44 19:04:58     0.2     0.32     14.769  0
    derivative-range-proof           19:04:59 19:05:04     0.1     0.08     15.193  0
    handoff-engine                   19:22:24 19:27:52     5.5     2.74      5.624  0
    route-top-eco                    19:22:24 19:24:30     2.1     1.65      5.631  0
    top-released-def                 19:22:24 19:22:25     0.0     0.00      0.833  0
    flat-timing                      19:22:25 19:23:20     0.9     1.87      5.654  0
    engine-utilization               19:23:20 19:23:34     0.2     0.43      4.230  0
    vt-share-final                   19:23:34 19:23:47     0.2     0.35      4.579  0
    top-outline                      19:23:47 19:24:02     0.2     0.99      4.363  0
    hold-cell-classes                19:24:02 19:24:04     0.0     0.00      3.172  0
    engine-boundary                  19:24:04 19:24:10     0.1     0.62      3.964  0
    scan-flush                       19:24:10 19:24:23     0.2     1.37      4.581  0
    spare-reach                      19:24:24 19:24:26     0.0     0.00      3.717  0
    eco-compare                      19:27:52 19:28:37     0.8     1.89      3.553  0
    route-derivative                 19:27:52 19:35:09     7.3     1.77      4.253  0
    eco-proof                        19:28:38 19:29:24     0.8     0.64      2.773  0
    flat-timing-eco                  19:29:25 19:30:31     1.1     1.88      4.180  0
    vt-share-eco                     19:30:31 19:30:43     0.2     0.35      2.799  0
    hold-cell-classes-eco            19:30:44 19:30:45     0.0     0.00      2.645  0
    scan-flush-top-eco               19:30:45 19:30:56     0.2     0.72      3.457  0
    spare-reach-eco                  19:30:56 19:30:57     0.0     0.00      2.761  0
    eco-reset-4state-netlist         19:30:58 19:31:21     0.4     0.91      3.513  0
    scan-flush-derivative            19:35:10 19:35:20     0.2     0.60      1.665  0
    derivative-reset-4state-netlist  19:35:21 19:35:46     0.4     1.44      2.074  0
    flat-timing-derivative           19:35:47 19:36:55     1.1     1.46      6.063  0
    signoff-derivative               19:35:47 20:13:13    37.4    39.71     40.499  0
    vt-share-derivative              19:36:55 19:37:07     0.2     0.25      6.804  0
    top-outline-derivative           19:37:08 19:37:26     0.3     0.74     13.972  0
    check-floorplan-derivative       19:37:27 19:37:43     0.3     0.25     14.417  0
    hold-cell-classes-derivative     19:37:44 19:37:45     0.0     0.00     14.145  0
    engine-boundary-derivative       19:37:46 19:37:55     0.1     0.58     15.110  0
    spare-reach-derivative           19:37:56 19:37:57     0.0     0.01     14.272  0
    ir-budget-derivative             20:13:14 20:13:16     0.0     0.02      0.962  0
    signoff-top-eco                  20:13:14 20:58:43    45.5    50.09     50.452  0
    hold-cells-derivative            20:13:17 20:13:31     0.2     0.35      2.256  0
    spare-cells-derivative           20:13:31 20:13:42     0.2     0.26      2.448  0
    ir-budget-eco                    20:58:44 20:58:46     0.0     0.02      0.917  0
    hold-cells-eco                   20:58:46 20:59:01     0.2     0.43      1.229  0
    spare-cells-eco                  20:59:02 20:59:17     0.2     0.36      1.135  0
    spare-cells                      20:59:17 20:59:34     0.3     0.45      1.235  0

The heavy steps ran as planned: the engine's sign-off beside the top's layout and a lane of RTL
checks (machine 23.2 GB), the engine's hand-off beside the ECO stage and the released top's
checks, the derivative's layout beside the ECO's checks, then each top's sign-off alone beside a
lane of light checks. The derivative's sign-off took the machine to 40.5 GB. The ECO'd top's
sign-off took it to 50.45 GB, all but 0.2 GB of its memory, in its mutant step; the run passed,
but without swap that step has almost no headroom (README, Open items). Against the estimate of
about 2 h 50 min, the layouts and sign-offs were shorter: route-derivative 7.3 minutes,
signoff-derivative 37.4, signoff-top-eco 45.5.

After it, in the same checkout, ``make signoff-figures`` wrote ``runs/signoff.csv`` equal to the
committed file, and ``make handoff handoff-timing`` (25 minutes) collected 69 files for the
engine, the top of 1.3 and the derivative, whose GDS holds six instances of ``ldpc_engine``. The
timing check read the 12 setup and hold figures of each of the three back from that folder
alone, each equal to sign-off's (derivative setup +26.900 ps, hold +7.598 ps). Continuous
integration ran on a clean clone of ce59710 beside the hand-off: 43 parts passed in 1,387 s.

Release 1.3
-----------

We cloned commit 89a5cd4 into an empty folder beside a copy of the shared folder that sign-off's
lock check reads, linked an empty build folder and ran ``make signoff`` with eight threads a layout
stage, with a swap file of 24 GB (the top's mutant check peaks near the machine's memory, and the
released top's sign-off ran beside the ECO stage). The run took 152 minutes (12:29:02 to
15:00:32). Continuous integration ran on another clone during its last 45 minutes, from the ECO
sign-off's DRC on, which slowed both. Every step passed:

::

    route-engine: pass
    views-engine: pass
    signoff-engine: pass
    route-top: pass
    signoff-top: pass
    route-top-eco: pass
    signoff-top-eco: pass
    flat-timing: pass
    engine-utilization: pass
    vt-share-final: pass
    top-outline: pass
    ir-budget: pass
    hold-cells: pass
    hold-cell-classes: pass
    engine-boundary: pass
    scan-flush: pass
    spare-reach: pass
    spare-cells: pass
    eco-compare: pass
    eco-proof: pass
    flat-timing-eco: pass
    vt-share-eco: pass
    ir-budget-eco: pass
    hold-cells-eco: pass
    hold-cell-classes-eco: pass
    scan-flush-top-eco: pass
    spare-reach-eco: pass
    spare-cells-eco: pass
    eco-mutants: pass
    eco-reset-4state: pass
    eco-reset-4state-netlist: pass

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc-eco: 31 passed; not applicable: antenna, rebuilt, faults

The routed DEFs of the engine and of the released top are byte-identical to release 1.2's
(engine 952da7db, top c688ba80), and the ECO's DEF to that of the working run in the run record
Release 1.3 ECO (bded5173). The record check passed in all three runs. ``make signoff-figures``
in the release checkout then wrote ``runs/signoff.csv`` equal to the committed file.

============================================  ==============================  ==============================
figure                                        released top                    top of 1.3
============================================  ==============================  ==============================
setup at SS, ``func`` / ``shift``             +18.7 / +434.9 ps               +18.7 / +434.9 ps
hold at FF, ``func`` and ``shift``            +8.3 ps                         +8.3 ps
cells added, removed, moved, resized                                          0, 0, 0, 0
nets rerouted                                                                 14
clock-pin slew at TT, port skew               48.3 ps, 16.2 ps                48.3 ps, 16.2 ps
static drop at peak, VDD / VSS                1.06% / 1.26%                   1.06% / 1.26%
power at peak (TT)                            266.515 mW                      266.517 mW
coverage, lines / branches                    99.96% / 99.94%                 99.96% / 99.94%
mutants caught, all / control                 93.3% / 90%                     90% / 90%
============================================  ==============================  ==============================

The engine's figures equal release 1.2's (setup +95.2 ps, hold +6.4 ps, 32.71 mW). The own checks
of the ECO'd top in the same run:

::

    PASS eco-compare: no component, pin or special net changed, and no shape on V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
    PASS eco-proof: build/pd/top_eco/final.v equals build/synth/ancud_ldpc_eco/synth.v in the next state of the 39 registers under u_budget.
    PASS flat:setup/func/slow         worst +15.109 ps, total negative 0.000 ps
    PASS flat:hold/func/fast          worst +8.592 ps, total negative 0.000 ps
    PASS flat:column_hold/func/fast   worst +11.286 ps through 3376 ld_ and ctl_ inputs
    PASS flat:setup/shift/slow        worst +416.122 ps, total negative 0.000 ps
    PASS vt:share SLVT 1077 of 25854 cells (4.2%), LVT 24777, RVT 0, limit 32%, 1530 free spares aside (0 SLVT), 4 used spares counted
    PASS ir:total/VDD       1.25 x (2.11 + 7.40) = 11.89 mV, 1.70% of 0.7 V against 3% (21.0 mV)
    PASS ir:total/VSS       1.25 x (3.26 + 8.79) = 15.06 mV, 2.15% of 0.7 V against 3% (21.0 mV)
    PASS hold-cells chip 10346 cells, at most 22500
      used spare flop spare_c03_flop2 on chain 34, flop 281 from scan_out[34], clock clk_core
    SCAN PASS
    PASS spare:reach top final 24.82 um at most over free spares, limit 30 um
    PASS spare:cells ancud_ldpc 1530 free and 4 used spares in 59 clusters, 3.41% of the cell area free, none SLVT, every free input tied, no used input open

The column inputs read +11.3 ps on the ECO'd top against +11.4 ps on the released one; the rest of
flat timing is equal. In the same checkout ``make handoff`` then wrote 46 files
for commit 89a5cd4: the engine's views and those of the top of 1.3 (its GDS with the eight engines,
LEF, Liberty at SS, TT and FF, netlists, sign-off's SPEF, SDC a mode and corner, its configuration
with the files it includes), ``ancud_ldpc.eco.rst`` (four spares used, ten nets added or rewired
and four rerouted, masks M1, V1, M2, V2, M3, V3 and M4) and the spare lists with a ``used``
column. Its timing check read the 24 setup and hold figures of the engine and of the top of 1.3
back from that folder, each equal to sign-off's to the 0.001 ps printed.

Release 1.2
-----------

We cloned commit 70acb73 into an empty folder beside a copy of the shared folder that sign-off's
lock check reads, linked an empty build folder and ran ``make signoff`` with eight threads a layout
stage. The machine had a swap file of 24 GB, so that the top's mutant check could synthesize the
whole top (32.9 GB at its peak when run alone) beside the other checks. The run took 73 minutes
(07:47:48 to 09:01:02) and ended with every step passed:

::

    route-engine: pass
    views-engine: pass
    signoff-engine: pass
    route-top: pass
    signoff-top: pass
    flat-timing: pass
    engine-utilization: pass
    vt-share-final: pass
    top-outline: pass
    ir-budget: pass
    hold-cells: pass
    hold-cell-classes: pass
    engine-boundary: pass
    scan-flush: pass
    spare-reach: pass
    spare-cells: pass

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed DEF files of both levels are byte-identical to those of the working runs in the run
record Spare cells at both levels (engine 952da7db, top c688ba80), and the record check passed
at both levels against ``runs/signoff.csv`` of that commit.

============================================  ==============================  ==============================
figure                                        engine                          top
============================================  ==============================  ==============================
setup at SS, ``func``                         +95.2 ps                        +18.7 ps
hold at FF, ``func`` and ``shift``            +6.4 ps                         +8.3 ps
clock-pin slew at TT                          23.4 ps                         48.3 ps
static drop at peak, VDD / VSS                0.30% / 0.47%                   1.06% / 1.26%
power at peak (TT)                            32.71 mW                        266.5 mW
placed cells, spares included                 34,752                          27,384
spares, area, leakage                         702, 66.1 um2, 0.47 uW          1,534, 144.5 um2, 1.02 uW
spare reach (farthest cell to a cluster)      24.4 um                         24.8 um
hold cells, area, share of own power          1,034, 68.6 um2, 0.57%          2,074, 152.0 um2, 0.72%
router and DRC violations                     0                               0
coverage, lines / branches                    99.94% / 99.92%                 99.96% / 99.94%
mutants caught, all / control                 29 of 30 / 16 of 20             28 of 30 / 18 of 20
============================================  ==============================  ==============================

The own checks of the same run:

::

    PASS flat:setup/func/slow         worst +15.109 ps, total negative 0.000 ps
    PASS flat:hold/func/fast          worst +8.592 ps, total negative 0.000 ps
    PASS flat:column_hold/func/fast   worst +11.399 ps through 3376 ld_ and ctl_ inputs
    PASS flat:setup/shift/slow        worst +416.122 ps, total negative 0.000 ps
    PASS floorplan:utilization  47.6% against 47% +- 1.5, cells 5191 um2 over 10904 um2 of core less 5431 um2 of macros
    PASS vt:share SLVT 48 of 34050 cells (0.1%), LVT 34002, RVT 0, limit 32%, 702 spares aside (0 SLVT)
    PASS vt:share SLVT 1077 of 25850 cells (4.2%), LVT 24773, RVT 0, limit 32%, 1534 spares aside (0 SLVT)
    PASS floorplan:aspect       560.7 x 281.3 um, 1.993:1
    PASS floorplan:channels     widest gap 6.05 um, limit 12.0
    PASS ir:total/VDD       1.25 x (2.11 + 7.40) = 11.89 mV, 1.70% of 0.7 V against 3% (21.0 mV)
    PASS ir:total/VSS       1.25 x (3.26 + 8.79) = 15.06 mV, 2.15% of 0.7 V against 3% (21.0 mV)
    PASS hold-cells chip 10346 cells, at most 22500
    SCAN PASS (engine: 4 chains; top: 38 chains, 32 through the engines)
    PASS spare:reach engine final 24.37 um at most, limit 30 um
    PASS spare:reach top final 24.82 um at most, limit 30 um
    PASS spare:cells ldpc_engine 702 spares in 27 complete clusters, 1.24% of the cell area, none SLVT, every input tied, every output open
    PASS spare:cells ancud_ldpc 1534 spares in 59 complete clusters, 3.42% of the cell area, none SLVT, every input tied, every output open

In this run the top's mutant check tried its survivors for equivalence, with no note that it
could not; four survivors stayed (14, 26, 91 and 104), as in release 1.1. The top's DRC deck ran on
331 of the die's 1,653 windows, as before.

After it, in the same checkout, ``make signoff-figures`` wrote ``runs/signoff.csv`` (the same
figures as the committed file, in its generator's order), ``make image-top-routed image-engine``
drew the routed pictures of both levels (``doc/images``), and ``make handoff handoff-timing``
collected the hand-off views (44 files, with ``ldpc_engine.spares.csv`` of 702 spares and
``ancud_ldpc.spares.csv`` of 1,534) and read their timing back from the folder alone: 12 of 12
figures of each level equal to the sign-off run's, each within 0.001 ps (setup at SS +95.150 and
+18.741 ps, hold at FF +6.395 and +8.302 ps). The manifest records the tree as changed in the one
tracked file that ``make signoff-figures`` had rewritten.

Continuous integration (``make ci`` through ``.ci/run``, empty HOME) on a clean clone of b6086df,
whose code is that of 70acb73, passed 26 of 28 parts in 1,304 s. The top's placement gates failed,
since the gate took the timer's tagged notes on the engine model's tied pins for findings once the
spare flops' tied clocks made the setup check unclean, and the reach check's fault run passed its
bad input, since one dropped cluster left the placed engine within 30 um. Commit 6f053d0 mended
both checks; neither is part of ``make signoff``. The run on a clean clone of 7f8f5b2 passed all
28 parts in 1,344 s.

Release 1.5 (plan)
------------------

Release 1.5 adds the 1.1 GHz speed grade (``ldpc_engine_g11``, ``ancud_ldpc_g11``) to the run.
This plan was made on release 1.4's run. Release 1.4.1 took the released top of 1.2 and the ECO of
1.3 out of the run and lays out and signs off its own top and the derivative instead, so the
grade's steps below join that run when the grade returns, with the grade's sources taking
``fix/`` first.
``make signoff`` rebuilds every level from the sources and signs off the engine, the ECO'd top of
1.3, the grade's engine and the grade's top with the release bars. The released top of 1.2 and the
six-engine derivative are laid out again and held by their DEFs (``top-released-def`` c688ba80,
``derivative-released-def`` 9b0a6865, both byte for byte release 1.4's), so their figures stay
those of the release 1.4 run. ``RELEASE_TOP_SIGNOFF=1`` and ``RELEASE_DERIVATIVE_SIGNOFF=1`` give
either one a sign-off run of its own and add the checks that read it. This run has not been made
yet.

The grade adds these steps to the release 1.4 run:

- layout and sign-off: ``route-grade-engine``, ``views-grade-engine``, ``signoff-grade-engine``,
  ``handoff-engine-g11`` right after it, ``route-grade-top`` from that hand-off and
  ``signoff-grade-top``;
- own checks on the layouts: flat timing of both levels at 909 ps (both modes, column inputs
  included), SLVT share, outline and floor plan of both placed levels, engine utilization on the
  fixed outline, hold cells by class, column-input arrivals, spare reach;
- netlist simulations: scan flush, the four-state reset run and the nine-iteration run on the
  routed netlists;
- RTL checks: ``grade-reset-4state`` and ``equiv-grade``;
- checks on the sign-off runs: IR budget of both levels together, hold-cell counts (at most 2,500
  a level and 22,500 in the chip) and spare cells with their power.

Schedule
~~~~~~~~

A top's sign-off never runs beside another top's sign-off or beside a top layout, and the two
engines' sign-offs never run together. The grade's chain (engine sign-off, hand-off, top layout,
top sign-off) is the longest, so its engine is signed off first, beside the released tops'
layouts. The step times below are those of the release 1.4 run, the grade's engine and top
layout times of the working layouts in ``build/pd_g11``, and the grade's light checks as run on
the working layouts. The two top sign-offs at eight cores have not been timed.

=====  =============================================================================  ==========
group  lanes (side by side)                                                           minutes
=====  =============================================================================  ==========
1      views and the grade's sources                                                  under 1
2      engine layout and views; grade engine layout and views                         5
3      ``signoff-grade-engine``; released top and ECO layouts with their checks;      25 to 30
       ``engine-released`` and the RTL checks
4      ``handoff-engine-g11``, ``route-grade-top`` (about 35); ``signoff-engine``,    41 to 45
       ``handoff-engine``, ``route-derivative`` and its DEF, layout and netlist
       checks (36 together)
5      ``signoff-top-eco`` at ``-j 8`` (45.5 on the command's own core count          50 to 60
       in 1.4); the grade's layout checks (about 5)
6      the grade's netlist simulations                                                3 to 5
7      ``signoff-grade-top`` at ``-j 8``; the ECO'd top's run checks and the          60 to 70
       released top's spares
8      the grade's run checks                                                         1
all                                                                                   185 to 217
=====  =============================================================================  ==========

This comes to about 3.1 to 3.6 hours against the 4.5 hours allowed. A sign-off run of the
derivative adds a group of about 40 to 45 minutes, and one of the released top about 50, so both
together would pass 4.5 hours.

Memory
~~~~~~

The schedule table now records each step's highest share of MemTotal, and ``make signoff`` fails
if any sample of the machine's used memory reaches 90% (45.6 of the machine's 50.68 GB). Each top's
sign-off runs on ``TOP_SIGNOFF_JOBS`` cores (8 unless set), since the command takes a core count
only for a whole run. The grade engine's trial sign-offs took 16.9 GB at 8 cores and 14.9 GB at 6
(process tree, ``build/trial_g11``), against 21.1 GB for the released engine on the command's own
core count in release 1.4.

What the project cannot lower:

- The mutant step of a top's sign-off synthesizes the whole top in one process, 32.9 GB at its
  peak when run alone in release 1.2. That step belongs to the sign-off command, its size follows
  the design, and the command takes no setting for it.
- Fewer cores for the mutant step means fewer cores for the whole sign-off run, so every other
  step of that run is slowed as well.
- The light checks beside a top's sign-off add up to about 2 GB (flat timing 1.9 GB at its peak in
  release 1.4).

The grade top's working sign-off ran alone at ``-j 8`` (runs/speed_grade.rst, Peak memory): its
process tree peaked at 50.0 GB and the machine at 50.64 GB, 99.9% of its memory, when two
processes of the mutant step of about 15 GB each ran beside the command itself (8.9 GB), a
routing tile and the power analysis. ``TOP_SIGNOFF_JOBS`` of 8 is therefore too many, and the
count that keeps a top's sign-off under 90% has to be measured, one run alone, before the release
run.
If it goes over about 43 GB, ``TOP_SIGNOFF_JOBS`` is lowered for that run.
