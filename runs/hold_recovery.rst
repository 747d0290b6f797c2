Hold-cell recovery for release 1.1
==================================

Release 1.0 (dd6d310) spent 6,328 delay cells on hold in the engine and 8,957 at the top, 59,581 in
the chip with eight engines, counted by instance name in that release run's sign-off power tables
(``make hold-cells``). Their area was 411.0 um2 in the engine (7.4% of its cell area) and
598.5 um2 at the top (13.0%). We split the endpoints that miss hold before repair into classes,
found the cause of each, and fixed the causes. Release 1.1 (``make signoff`` on a clean checkout
of commit fc2eecf) holds 1,063 in the engine (71.6 um2, 0.59% of its power, against 2.21%), 1,880
at the top (144.8 um2, 0.62% of its own power, against 1.65%) and 10,384 in the chip, with every
margin of the release held (README, Release 1.1). Its layouts are byte-identical to runs r6 and r9
below.

Classes before repair
---------------------

Stage ``14_repair`` now prints the endpoints under the stage's hold margin by class, with count,
worst slack and the total below the margin, and writes the three worst paths of each class in
full (``flow/common/hold_classes.tcl``). On release 1.0's trees (the clean checkout's
``13_cts.odb`` of both levels, with 1.0's engine constraints), at the margins of the new flow:

=========  ========================  =============  ==========  ==============
level      class                     endpoints      worst ps    total below ps
=========  ========================  =============  ==========  ==============
engine     port input, SS            422            -59.9       -23,765
engine     scan input, SS            22             -18.6       -81
engine     port input, FF            425            -43.6       -18,595
engine     register to register, FF  605            -1.0        -1,746
engine     register-file pin, FF     529            -19.4       -5,403
engine     scan input, FF            2,074          -16.4       -13,049
top        port input, SS            1,299          -89.7       -98,351
top        scan input, SS            292            -14.9       -2,248
top        port input, FF            1,299          -64.2       -69,882
top        scan input, FF            1,249          -26.4       -7,504
=========  ========================  =============  ==========  ==============

The engine's margin is 9 ps and the top's 4 ps. The same report in the release run of release 1.1,
on its own trees:

=========  ========================  =============  ==========  ==============
level      class                     endpoints      worst ps    total below ps
=========  ========================  =============  ==========  ==============
engine     port input, SS            1              -34.3       -43
engine     scan input, SS            3              -19.2       -73
engine     port input, FF            1              -28.7       -38
engine     register to register, FF  511            -0.3        -1,394
engine     register-file pin, FF     522            -18.8       -5,278
engine     scan input, FF            26             -23.1       -142
top        port input, SS            1,299          -84.0       -85,918
top        scan input, SS            3              -3.0        -8
top        port input, FF            1,299          -64.0       -68,616
top        scan input, FF            10             -16.9       -85
=========  ========================  =============  ==========  ==============

The engine's one port input left is ``rst_n``, which keeps its minimum delay of 0 ps. Every port-input endpoint of the engine is a
``ld_`` or ``ctl_`` input into a load or control register; every one of the top's is an ingress
pin into the three entries of ``u_ingress``.

Causes and fixes
----------------

Scan inputs
  The chains were stitched by a serpentine walk before the clock tree existed, so 3,566 of the
  engine's 7,130 links and 3,990 of the top's 6,545 joined flops on different leaves, at the top
  often behind different clock gates. On the engine's tree, links within one leaf had at least
  14.1 ps of hold at FF before repair, and links across leaves a median of 5.9 ps, 1,681 of them
  under 6 ps. ``flow/common/scan_reorder.tcl`` walks each chain again behind the tree, one leaf at
  a time, and goes to the nearest next leaf with each picosecond of skew against hold counted as
  5 um. Chain count, lengths, ports and end flops are as released, and ``make scan-flush``
  passes. Leaf crossings fell to 443 in the engine and 891 at the top, for 12% and 17% more SI
  wire.

Engine column inputs
  The engine's ``ld_`` and ``ctl_`` inputs had a minimum input delay of 0 from its mean clock
  arrival. That reference register shares no clock path with the capture register, so the
  engine's own run counts the whole tree's derate (5% early against 5% late), the load registers'
  18 ps behind the mean, the 8 ps uncertainty and the register's hold. In the chip, the top's
  column registers launch these paths from the same clock root, one register for both engines of
  a column. The engine's minimum input delay is now 55 ps on these inputs (doc/integration.rst,
  Hold budget), and flat timing across both levels proves it.

Ingress pins of the top
  The requirements give the ingress only its maximum delay, so its minimum stays 0 ps. The
  reference register shares no clock path with the entries either, and the top's insertion delay
  is large because its registers are balanced against the engines' (477 ps at SS). The derate on
  that tree alone is about 49 ps at SS. The entry registers of the worst path sat 24 ps behind the
  reference, at the end of a 59 ps clock edge that raised their hold time to 11 ps. This class is
  paid for with delay cells: about one chain for each ingress pin, shared by two of the three
  entries. A buffer at each pin ahead of the fork, so that one chain served all three entries,
  overflowed the global route at the ingress corner (153% and 181% of capacity at x = 43 um,
  with the buffer placed among its registers and at the pin) and was dropped.

Two paddings
  The engine's second padding on the global routes (2,051 cells) came mostly from its margin,
  which rose from 6 ps at placement to 10 ps there. The engine now repairs hold once, on the
  global routes at 9 ps, which covers the 4.5 ps that the worst end lost from those estimates to
  the extraction of this release's layout. The top's global-route estimate spreads its clock
  arrivals about twice as wide as the extraction, which turned 398 endpoints into 4,310 cells in
  release 1.0. The top now repairs hold at placement, to 4 ps, and not on the global routes. Both
  levels then repair hold on the extracted routed layout (stage ``16_route_eco``). At 6 ps, the
  margin first set from release 1.0's gaps (0.3 ps in the engine, 0.5 ps at the top), sign-off of
  run r4 read the engine's hold at +3.7 ps, 2.8 ps below the flow's extraction at a register
  file's address pin, and the top's at +4.3 ps, 1.8 ps below it at an engine input. With 8.5 ps in
  the engine and 8 ps at the top (run r6), sign-off read +6.2 ps and +5.2 ps, the top's again on
  its paths into the engines, now 3.0 ps below the flow. The margins are 8.5 ps in the engine and
  10 ps at the top. At 8.5 ps the engine's extraction of run r5 had 32 endpoints to pad.

The router's hold repair
  The router's hold repair also pads ends that already meet the margin. On the extracted engine of
  this release's layout, one end under 6 ps took 709 delay cells; with the router's option that
  pads only the ends under the margin (``tools/layout_hooks.tcl``) it took one. Every hold repair
  now runs with that option.

Repair cells
  Hold repair picks its cells from the kit's four delay cells and the buffers, by the deficit it
  has to fill. Release 1.0's top ECO ran without the flow's excluded cells, so 471 of its delay
  cells were RVT; the ECO now excludes RVT as the other stages do. In release 1.1 the engine's
  1,063 cells are 658 HB1, 206 HB2, 99 HB3, 48 HB4 and 52 buffers, and the top's 1,880 are 744
  HB1, 343 HB2, 300 HB3, 487 HB4 and 6 buffers, all LVT (``make hold-cells``).

Setup at the ingress clock gates
  The worst setup path of the top runs from ``llr_valid`` into the enables of the ingress entries'
  clock gates, which are checked at the gates' clock pins, well ahead of the registers. The tree
  builder had sized these gates to ICGx8DC, whose enable setup time at SS is about 80 ps against
  about 44 ps for ICGx3, and in the first layout of this work the path missed by 35.8 ps. The top
  now excludes the DC gates.

Layout runs
-----------

Run r4 is the layout of both levels with the scan order, the budget, the single padding, the
router's option and the plain clock gates, and ECO margins of 6 ps. Run r6 adds the engine's port
buffers and its ECO margin of 8.5 ps. Run r9 is the top of the final flow on r6's engine (see A
first release run): every stage keyed on the engine's views, an ECO margin of 10 ps, and 18 ps of
setup kept by the ECO. Hold cells are counted in the routed layouts by ``make
hold-cell-classes``; setup and hold are sign-off's (``signoff run --only slack,electrical``).

==========================  ===========  ===========  ===========  ===========  ===========
figure                      engine, 1.0  engine, r4   engine, r6   top, 1.0     top, r9
==========================  ===========  ===========  ===========  ===========  ===========
hold cells                  6,328        1,359        1,063        8,957        1,880
port input                  1,180        287          2            3,312        1,357
register to register        988          627          634          920          343
register-file pin           1,130        416          396
scan input                  3,030        29           31           4,722        72
engine input pin                                                                108
engine output                                                      3
hold cells' area            411.0 um2    90.3 um2     71.6 um2     598.5 um2    144.8 um2
setup at SS, sign-off       +55.3 ps     +96.7 ps     +96.5 ps     +12.4 ps     +20.4 ps
hold at FF, sign-off        +6.8 ps      +3.7 ps      +6.2 ps      +2.8 ps      +8.3 ps
==========================  ===========  ===========  ===========  ===========  ===========

In the chip, eight engines of r6 and the top of r9 hold 10,384 hold cells, against 59,581.

Flat timing (``make flat-timing``) of r6 with the top of r7 (the top on earlier views) gave setup
+14.0 ps at SS, hold +8.2 ps at FF, and +9.5 ps on the worst path through the engines' ``ld_``
and ``ctl_`` inputs (release 1.0: +37.2 ps, with the engine's own padding on those paths). The
same check on release 1.0's top around r6's engine, whose column inputs are no longer padded,
reads -4.9 ps on those paths, so the top must pad some column nets: 108 cells in r9, where
release 1.0 padded none.

The engine's sign-off ``--only slack,electrical`` of r4 failed one electrical item: 131 inputs
reached a register's data pin with no buffer between. In release 1.0 their hold cells stood there.
Every input of the engine now gets a port buffer, which also took the engine's column inputs at
SS, the last of its port-input class, off the hold repair.

A first release run
-------------------

``make signoff`` on a clean checkout of 7ad6935 failed at both levels:

- The engine's ``sdc`` check: the sign-off configuration still gave the column inputs a minimum
  input delay of at most 0 ps. Its port entries now carry the budget (commit 105082f).
- The engine's ``record`` check: setup (+96.5 ps against +55.3 ps) and cell area (5,271 against
  5,572.8 um2) lay beyond 2% of ``runs/signoff.csv``, which still held release 1.0's figures. That
  file is now written from both sign-off reports by ``make signoff-figures``.
- The top's setup at SS: -1.0 ps from ``llr_code[2]`` into its ingress register. The working build
  had kept a top placed on earlier engine views, because only the top's floorplan stage was keyed
  on the engine's views, and the floorplan came out the same. On the clean checkout the placement
  repair, tree and hold repairs saw the final views, the extracted top had 812 ends under the ECO's
  10 ps (engine inputs down to -5.4 ps among them), and the ECO's 591 delay cells took setup from
  +29.0 to +5.0 ps in the flow. Every stage of the top is now keyed on the engine's views, and the
  hold ECO of both levels keeps a setup margin. At the top, 14 ps gave +8.9 ps at sign-off (run
  r8), because with both corners loaded the ECO's reference register for the port budgets reads
  the ingress pins about 7 ps better than one corner alone; 18 ps gave +20.4 ps (run r9). The
  engine keeps 10 ps.

What stays
----------

- The ingress pins are the top's largest class (1,357 cells). Their minimum delay stays 0 ps as
  the requirements have it, and one buffer per pin ahead of the fork overflowed the global route.
- Register to register (634 cells) and register-file pins (396) are the engine's largest classes.
  The register files are still clocked with the registers (run record Register-file clocks ahead
  of the registers, three attempts); no new attempt was made.
- The gap between the flow's extraction and sign-off's hold is up to 3 ps on paths into the
  engines' views and into the register files, against 0.3 to 0.5 ps elsewhere. We have not found
  its cause, and the ECO margins carry it.
