Spare-cell ECO trial
====================

Release 1.2 puts spare-cell clusters into the base layers of both levels, so that a later fix can
be made in metal alone. We tried one such change on each routed level: two free inverters of one
cluster are taken off their tie net and wired as an inverter pair into a net that a flop's D pin
alone loads. The function stays the same, and no cell is placed, moved or filled, so only wires
change. Sign-off's ``frozen`` check then compares the result with the released layout.

The stage is ``flow/engine/21_spare_eco.tcl`` and ``flow/top/21_spare_eco.tcl``, with their
procedures in ``flow/common/spare_eco.tcl``, run by ``make spare-eco-engine`` and
``make spare-eco-top`` (``mk/eco.mk``). Each reads ``build/pd/LEVEL/final.odb`` with both corners,
the functional constraints and the released extraction, and chooses the net by query:

- the net has one driver and a single load, the D pin of a flop that is not a spare;
- two free inverters (``spare_cNN_inv<i>``, input on the cluster's tie net, output open) stand
  within 5 um of that flop;
- the flop's D pin has at least 200 ps of setup at SS and 20 ps of hold at FF.

The nearest candidate that passes is taken. The inverters and their tie net lose dont_touch, the
tie net gets it back once the inverters are off it, and the wires of the driver's net, of the two
new nets and of the tie net are destroyed. Global routing runs incrementally, and detailed routing
uses the layers of the level's ``16_route_detail.tcl`` (M2 to M6 with M5 kept off the register
files' pin columns in the engine, M2 to M7 at the top). The result goes to
``build/pd/LEVEL/eco`` (``final.odb``, ``.def``, ``.v``, ``.spef``), and the released layout is
never written.

Sign-off judges the trial with ``signoff/ldpc_engine_spare_eco.toml`` and
``signoff/ancud_ldpc_spare_eco.toml``. Each includes its level's configuration, whose ``[files]``
now name the layout folder through the variable ``layout`` (``build/pd/engine`` and
``build/pd/top`` by default), and adds ``[frozen]`` with the released DEF as start and
``keep = ["base_layers", "logic", "pins", "outline"]``. The run is
``signoff run ... -D layout=build/pd/LEVEL/eco --only frozen,slack,routing --out
build/signoff_eco/LEVEL``. ``signoff validate`` reads both files, and the nested include is read
in full: a limit set again in the trial file is refused as already set by the level's limits file.

What was changed
----------------

==============  =======================================  =======================================
item            engine                                   top
==============  =======================================  =======================================
layout          final.def 952da7db (05:46 UTC)           final.def c688ba80 (07:15 UTC)
net             ``_31270_`` (driver ``_54075_``,         ``_15902_`` (driver ``_24652_``,
                AO32x1)                                  OAI22x1)
load            ``syndrome.parity[51]$_DFFE_PP_/D``      ``u_release.record_parity[10]$_DFFE_PP_/D``
cluster         ``spare_c04`` (syndrome), 0.2 um away    ``spare_c12`` (column 1 drain), 0.3 um away
inverters       ``spare_c04_inv0``, ``spare_c04_inv1``   ``spare_c12_inv1``, ``spare_c12_inv2``
new nets        ``eco_1_mid``, ``eco_1``                 ``eco_1_mid``, ``eco_1``
nets rerouted   ``_31270_``, ``eco_1_mid``, ``eco_1``,   ``_15902_``, ``eco_1_mid``, ``eco_1``,
                ``spare_c04_lo1``                        ``spare_c12_lo1``
==============  =======================================  =======================================

The router ended with 0 violations at both levels, and the DEF, netlist and SPEF were written
from the same session.

Frozen check
------------

The items and figures of each run's ``report.json``:

::

    engine
    PASS  frozen       4 of 4 items passed, 177 s
            base_layers 0 changes, logic 0 changes, pins 0 changes, outline 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4
    top
    PASS  frozen       4 of 4 items passed, 258 s
            base_layers 0 changes, logic 0 changes, pins 0 changes, outline 0 changes
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 4

The four rerouted nets are exactly those the script destroyed, so the router moved no neighbour.
The inverter pair counts as no logic change, as the check allows.

Slack
-----

The flow's figures come from the stage's own session (both corners loaded, functional mode),
before and after the change. Sign-off's are from the trial runs and, for the released layouts,
from ``signoff run signoff/LEVEL.toml --only slack`` into ``build/signoff_eco/LEVEL_base``.

Engine (released layout 952da7db):

============================================  ==========  ==========
figure                                        before      after
============================================  ==========  ==========
worst setup at SS, flow                       +83.9 ps    +83.9 ps
worst hold at FF, flow                        +8.6 ps     +8.6 ps
setup at SS of the chosen D pin, flow         +392.9 ps   +371.3 ps
hold at FF of the chosen D pin, flow          +37.5 ps    +46.2 ps
worst setup at SS, sign-off                   +95.2 ps    +95.2 ps
worst hold at FF, sign-off                    +6.4 ps     +6.4 ps
setup at SS of the chosen D pin, sign-off     +403.4 ps   +382.3 ps
hold at FF of the chosen D pin, sign-off      +36.7 ps    +45.2 ps
============================================  ==========  ==========

Top (released layout c688ba80):

============================================  ==========  ==========
figure                                        before      after
============================================  ==========  ==========
worst setup at SS, flow                       -0.7 ps     -0.7 ps
worst hold at FF, flow                        +10.1 ps    +10.1 ps
setup at SS of the chosen D pin, flow         +689.1 ps   +671.0 ps
hold at FF of the chosen D pin, flow          +26.6 ps    +34.6 ps
worst setup at SS, sign-off                   +18.7 ps    +18.7 ps
worst hold at FF, sign-off                    +8.3 ps     +8.3 ps
setup at SS of the chosen D pin, sign-off     +693.4 ps   +675.9 ps
hold at FF of the chosen D pin, sign-off      +26.1 ps    +34.1 ps
============================================  ==========  ==========

The pair costs the chosen path 17 to 22 ps of setup at SS and adds 8 to 9 ps of hold at FF at
both levels. No worst figure moved. The top's two-corner session reads its worst setup 17 ps
below sign-off, at an ingress port input, since it picks another reference register for the port
budgets (runs/spare_cells.rst); on the chosen pins the two agree within 5 ps.

Routing
-------

The items of each run's ``report.json``:

::

    engine
    PASS  routing      6 of 6 items passed, 433 s
            opens 0 of 37021 signal nets, 0 violations, 0 shorts, 0 nets above M6
    top
    PASS  routing      6 of 6 items passed, 768 s
            opens 0 of 27267 signal nets, 0 violations, 0 shorts, 0 nets above M7

Run time
--------

==================================================  ================  ================
step                                                engine            top
==================================================  ================  ================
ECO session (read, choose, rewire, route, write)    12 s              19 s
incremental global route and detailed route         2 s               4 s
sign-off frozen, slack, routing (in parallel)       199, 399, 433 s   258, 711, 768 s
sign-off run in all                                 7 min 19 s        13 min 0 s
==================================================  ================  ================

The times are wall times on 8 threads for the layout and 4 cores for sign-off, from the logs and
the files' times.

Open points
-----------

- The trial judged only ``frozen``, ``slack`` and ``routing``. DRC, LVS, antennas, the
  equivalence and netlist checks and the gate-level simulation were not run on the trial
  layouts, and no GDS was merged for them.
- The used inverters keep their names (``spare_c04_inv0``, ``spare_c04_inv1``,
  ``spare_c12_inv1``, ``spare_c12_inv2``), so the spare checks, which count spares by the prefix
  ``spare_``, would still count them in a changed layout. A real ECO must decide whether used
  spares are renamed or those checks leave out spares whose output is connected.
- Two earlier top trials ran on intermediate layouts of the top. On the first (final.def
  842398db) the trial missed hold at FF by 7.5 ps at 52 ingress port inputs, far from the changed
  net. That layout had no sign-off run of its own; its final timing read -2.3 ps at the same
  pins, since its hold ECO had read them 12 ps better (runs/spare_cells.rst). On the second (476d5a1d) the released top and the trial
  both read +0.7 ps. Both layouts were replaced by the top of record (c688ba80), whose hold pass
  closes the ingress pins.
- The figures hold for the layouts named above. A new release of either level needs
  ``make spare-eco-engine`` or ``make spare-eco-top`` again.
- ``make spare-eco-fault`` runs the engine's stage on the engine placed before its spares went in
  (with the routed extraction). It stops with no net chosen and writes no trial layout, as it
  must.
