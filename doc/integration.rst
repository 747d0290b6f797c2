ancud-ldpc integration notes
============================

``ancud_ldpc`` is a hard block of 560.736 x 281.340 um in ASAP7, timed at
1.0 GHz at the slow corner. Eight copies of the engine ``ldpc_engine``
stand in two rows of four, and the top's own logic sits on a horizontal spine
40.5 um high between the rows. Ingress enters on the west edge and egress,
the register port, the clocks, the resets and the test controls on the east
edge, both within the spine's span. The scan ports sit on the north and
south edges, and the supply enters only through the bump array on M9.

The block routes signals on M2 to M7 and uses M1, M2 and M7 to M9 for its
power grid, so nothing of the chip may route over it. Its figures come from
``make signoff`` on a clean checkout of commit fc2eecf (release 1.1), which
signed off both levels with the release bars, unless a figure names another
run. Release 1.1 changed the hold repair only, so the ports, pins, grid and
bumps are those of release 1.0 (commit dd6d310). The top handed off from
release 1.4.1 is laid out anew with the same floorplan, pins, grid and bumps,
and its own figures are in section Release 1.4.1.


Ports
-----

Every output comes from a register. The external delays are those of the
constraints (``constraints/ancud_ldpc.sdc``) in mode ``func``, each a maximum
with a minimum of 0, and the rest of the cycle belongs to the block. Every
input is driven by a BUFx4_ASAP7_75t_L and every output sees 10 fF. Edges and
layers are those of the routed layout of release 1.0, whose signal pins are
those of the layout of commit 6f71336 as well. The west pins lie between y = 125.6 and 158.7 um and the east pins
between y = 121.4 and 159.9 um, and a pin's layer (M4 or M6) can change from
one layout to the next.

.. list-table::
   :header-rows: 1
   :widths: 12 36 5 9 12 9 9 8

   * - Interface
     - Ports
     - Dir
     - Clock
     - External delay
     - Edge
     - Layers
     - Pins
   * - ingress
     - ``llr_valid``, ``llr_data[404:0]``, ``llr_first``,
       ``llr_ppdu_start``, ``llr_code[3:0]``, ``llr_user[3:0]``,
       ``llr_seq[11:0]``
     - in
     - ``clk_core``
     - 650 ps
     - west
     - M4, M6
     - 428
   * -
     - ``llr_ready``
     - out
     - ``clk_core``
     - 650 ps
     - west
     - M4
     - 1
   * - egress
     - ``out_valid``, ``out_data[80:0]``, ``out_first``, ``out_last``,
       ``out_user[3:0]``, ``out_seq[11:0]``, ``out_parity_ok``
     - out
     - ``clk_core``
     - 450 ps
     - east
     - M4, M6
     - 101
   * -
     - ``out_ready``
     - in
     - ``clk_core``
     - 450 ps
     - east
     - M4
     - 1
   * - deadline
     - ``dl_strobe``
     - in
     - ``clk_core``
     - 400 ps
     - east
     - M4
     - 1
   * - register port
     - ``cfg_req``, ``cfg_write``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - ``clk_cfg``
     - 2.0 ns
     - east
     - M4, M6
     - 42
   * -
     - ``cfg_ack``, ``cfg_rdata[31:0]``, ``cfg_error``
     - out
     - ``clk_cfg``
     - 2.0 ns
     - east
     - M4, M6
     - 34
   * - clocks
     - ``clk_core``, ``clk_cfg``
     - in
     -
     -
     - east
     - M6
     - 2
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``
     - in
     - none
     - 1.0 ns from the pin
     - east
     - M6
     - 2
   * - test
     - ``test_mode``, ``scan_en``
     - in
     - static
     - held by case analysis
     - east
     - M4, M6
     - 2
   * - scan
     - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - shift
     - 4.0 ns in ``shift``
     - north, south
     - M7
     - 80

- The delays count from the mean clock arrival at the top's own registers,
  which the constraints take from the sign-off command's clock-arrival
  procedures. A chip flow without that command needs its own equivalent of
  ``at_mean_arrival``.
- In ``func`` the scan inputs are held at 0 and the scan outputs have a false
  path. In ``shift`` every port has 4.0 ns in and out of a 10 ns period.
- The reset pins enter only their synchronizers. Their wire is bounded to one
  core period, and hold is not checked on them in ``func``.
- ``cfg_wdata[31:20]`` and ``scan_in[39:38]`` are read by nothing, and
  ``scan_out[39:38]`` are tied low.

The top's clock tree adds its insertion delay between each clock pin and the
port registers, and the chip's timing must count it. The sign-off clock check
gives it as the mean arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
     - Port-register skew
   * - ``clk_core``
     - 497.7 ps
     - 383.5 ps
     - 318.0 ps
     - at most 13.9 ps (limit 50 ps)
   * - ``clk_cfg``
     - 175.5 ps
     - 136.4 ps
     - 113.4 ps
     - at most 0.7 ps (limit 200 ps)

The worst clock-pin slew at TT is 44.4 ps, against 60 ps.


Clocks and resets
-----------------

``clk_core`` runs at 1.0 GHz. ``clk_cfg`` is asynchronous to it, at a rate
that the interface specification gives (Top ports), and the chip may drive the
two from unrelated sources. The constraints time ``clk_cfg`` at 250 MHz. Every
crossing passes a ``sync_2ff`` or a handshake whose data stay held until it
returns. The constraints bound each crossing's wire to one core period and
check no hold between the clocks. Setup uncertainty is 30 ps on ``clk_core``
and 120 ps on ``clk_cfg``, hold uncertainty 8 ps on both. In ``shift`` both
clocks run at 10 ns.

Both resets are active low and asynchronous, and each passes a two-flop
synchronizer of its own domain. The interface specification gives their edges
and their effects (Resets, Core reset alone, Register-port reset alone, Where
requests meet).

In ``test_mode`` the reset synchronizers are bypassed, and each pin drives its
domain's synchronous reset directly.


Test
----

The block has two modes, ``func`` and ``shift``. In ``shift`` both
``test_mode`` and ``scan_en`` are high, every clock gate is open and every
chain shifts on its own clock at 10 ns. ``test_mode`` also bypasses the reset
synchronizers. A capture cycle with ``scan_en`` low and ``test_mode`` high is
no mode of the constraints, so capture has not been timed.

Every register is a mux-D scan flop with an inverted output, and the table
gives each chain's polarity from ``scan_in`` to ``scan_out`` as the trace
found it. The lengths come from tracing the netlists of both sign-off runs
with ``scripts/scan_chains.py``. Engine e (0 to 7) drives chains 4e to
4e + 3, and engines with an even number stand in the north row.

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops
     - Polarity
     - Ports on
   * - 4e and 4e + 2
     - ``clk_core``
     - 1,782
     - not inverting
     - north for even e, south for odd e
   * - 4e + 1 and 4e + 3
     - ``clk_core``
     - 1,783
     - inverting
     - north for even e, south for odd e
   * - 32
     - ``clk_cfg``
     - 101
     - inverting
     - north
   * - 33
     - ``clk_core``
     - 1,288
     - not inverting
     - north
   * - 34 and 35
     - ``clk_core``
     - 1,289
     - inverting
     - north
   * - 36 and 37
     - ``clk_core``
     - 1,289
     - inverting
     - south
   * - 38 and 39
     - none
     - 0
     - ``scan_out`` tied low
     - south

A full load takes 1,783 shift cycles, 17.8 us at 10 ns. Eight flops of the
reset block are on no chain: the two reset synchronizers, which
``test_mode`` bypasses, and the two synchronizers that carry each domain's
reset into the other.


Power
-----

The supply enters only at the bumps. They stand on a 50 um pitch, from 25 um
in at the west and south edges, in eleven columns (x = 25 to 525 um) and six
rows (y = 25 to 275 um). VDD and VSS alternate along every row and every
column, so each rail has 33 bumps and every column carries both.

.. list-table:: Bumps, north at the top
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x (um)
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
     - 375
     - 425
     - 475
     - 525
   * - 275
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each bump column carries four M9 straps, VDD, VSS, VDD and VSS from west to
east, with their centres 6 and 2 um west and 2 and 6 um east of the column.
A bump thus sits over the two straps of its own net within its 16 um
footprint. Sign-off feeds each bump at its centre and at both ends of its
footprint on both straps, as ideal sources, and the package must connect
each bump to both straps in the same way.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch
     - Direction and use
   * - top
     - M9
     - 1.6 um
     - four a bump column
     - vertical, under the bumps
   * - top
     - M8
     - 1.6 um
     - 10 um a pair
     - horizontal, across the M9 straps
   * - top
     - M7
     - 0.544 um
     - 5.4 um a pair
     - vertical, down to the engines' M6 pins and to the rails
   * - top
     - M1, M2
     - 0.018 um
     - rows
     - rails of the spine and the channels
   * - engine
     - M6
     - 0.544 um
     - 5.4 um
     - horizontal, the engine's supply pins, over the macros, by the south
       edge and in two pairs across the band
   * - engine
     - M5
     - 0.504 um
     - 2.16 um
     - vertical, above the macro stacks and on through the band, and one pair
       along each channel

The supply pins in the DEF are the ends of the M1, M2 and M8 stripes at the
east and west edges, which the grid generator writes. Sign-off feeds
the grid at the bumps only, and these pins are not meant to carry current.

At the peak workload, every engine decoding rate-1/2 codewords back to back
with no early stop and ingress at full rate, sign-off gave 268.1 mW at TT in
release 1.0 and 267.7 mW in release 1.1. In release 1.0 that was 383 mA a rail at 0.7 V, 47 mA of it for
each engine (32.9 mW) and 7 mA for the top's own logic. With 33 bumps a rail the current a bump
averages 11.6 mA. From the branch currents of release 1.0's sign-off analysis
(``python3 scripts/bump_current.py build/signoff/ancud_ldpc``), the bump that
carries most is a VDD bump at (425, 225) um with 24.6 mA, between engines 4
and 6, and the least loaded carry 4 to 6 mA at the west edge. The branch
currents that leave the VSS sources add up to 358 mA, 7% under the rail's
383 mA, and we have not found the branches that the sum misses.

Per rail, the static drop may reach 3% of the supply at 1.25 times the peak
power. Static drop is linear in the load current, so this is 2.4% at peak,
which is divided between the levels. Sign-off computes the drop at TT and
0.7 V. ``make ir-maps`` takes every node's drop from the sign-off voltage
files, multiplies it by 1.25 and adds the top's drop at the worst engine to
the engine's own worst drop.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - At 1.25 x peak
     - VDD at peak
     - VSS at peak
     - Run
   * - engine, pin to cell
     - 1.0%
     - 1.25%
     - 0.32% (2.26 mV)
     - 0.45% (3.17 mV)
     - ``make signoff`` of commit dd6d310
   * - top, bump to engine pin, checkerboard
     - 1.4%
     - 1.75%
     - 1.06% (7.45 mV)
     - 1.26% (8.85 mV)
     - ``make signoff`` of commit dd6d310
   * - engine, release 1.1
     - 1.0%
     - 1.25%
     - 0.30% (2.11 mV)
     - 0.45% (3.13 mV)
     - ``make signoff`` of commit fc2eecf
   * - top, release 1.1
     - 1.4%
     - 1.75%
     - 1.06% (7.43 mV)
     - 1.26% (8.83 mV)
     - ``make signoff`` of commit fc2eecf
   * - top, bump to engine pin, bump columns
     - 1.4%
     - 1.75%
     - 1.24% (8.66 mV)
     - 1.70% (11.88 mV)
     - layout of commit 6f71336

.. list-table::
   :header-rows: 1

   * - Sum at the worst engine, 1.25 x peak
     - VDD
     - VSS
   * - checkerboard, ``make signoff`` of commit dd6d310
     - 1.73% (12.13 mV) at engine 5
     - 2.15% (15.02 mV) at engine 7
   * - release 1.1, ``make signoff`` of commit fc2eecf
     - 1.70% (11.92 mV) at engine 5
     - 2.14% (14.95 mV) at engine 7
   * - bump columns, layout of commit 6f71336
     - 1.95% (13.64 mV) at engine 5
     - 2.69% (18.82 mV) at engine 7

The maps of the bump columns are ``doc/images/ir_ancud_ldpc_VDD_before.png``
and ``doc/images/ir_ancud_ldpc_VSS_before.png``, those of the engine
``doc/images/ir_ldpc_engine_VDD.png`` and
``doc/images/ir_ldpc_engine_VSS.png``. The maps of the checkerboard are
``doc/images/ir_ancud_ldpc_VDD_after.png`` and
``doc/images/ir_ancud_ldpc_VSS_after.png``. The top's analysis ties each
engine's supply pins to one node, so its maps show no drop across an engine.

.. image:: images/ir_ancud_ldpc_VSS_after.png


Hold budget
-----------

The engine's ``ld_`` and ``ctl_`` inputs are constrained with a minimum
input delay of 55 ps from the engine's mean clock arrival, and its other
inputs with 0 ps. The top must hold its column data at those inputs at
least that long after the engine's registers are clocked, as the engine's
own run counts it. The engine pads none of the column paths beyond that.

The engine's own run counts these paths from a reference register that
shares no clock path with the capture register, so the derate of its whole
tree (5% early against 5% late), the load registers' 18 ps behind the mean,
the 8 ps hold uncertainty and the register's hold all fall on the minimum
delay. Before the budget, the worst load input read -43.6 ps at FF and
-59.9 ps at SS on release 1.0's tree. In the chip, one column register of
the top launches each input of both engines of its column, from the same
clock root as the engines' registers. In release 1.0's routed top, its
clock-to-output and wire brought the data at least 19.0 ps (FF) and 53.3 ps
(SS) after the engine's early mean arrival, 58.9 ps and 125.5 ps on average
over the ``ld_data`` inputs (``scripts/engine_boundary.tcl``). The budget
is above the least of these, because flat timing also credits the clock path
that the two registers share.

Flat timing across both levels proves the budget (``make flat-timing``,
item ``column_hold``). In release 1.1 the worst hold of these paths at FF is
+11.4 ps, against +37.2 ps in release 1.0, where the engine padded them. The
top sees the engine's real hold at these pins in the engine's timing views,
so where a column net falls short, its delay cell stands at the top, ahead
of the fork to both engines: 108 cells in release 1.1. The earliest arrival
after the engine's early mean is then 26.4 ps at FF and 74.2 ps at SS
(``make engine-boundary``). Around an engine without this padding, release
1.0's top reads -4.9 ps on these paths in flat timing, so a top that carries
this engine must keep the padding.

The engine's outputs keep a minimum output delay of 0 ps. They leave from
registers, and the top pads the few of its own captures that need it.


Views and corners
-----------------

``make handoff`` collects the views of both levels into ``build/handoff``,
one folder a level, with a manifest of the files (run record Hand-off views
of both levels):

- GDS, that of the top with the engines merged in
- LEF abstract with the supply pins, the top's on its M9 straps
- Liberty timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
  (0.77 V, 0 C)
- netlists with and without supply pins
- SPEF of the routed layout, one for all corners, since the sign-off
  extraction gives the same parasitics at SS, TT and FF
- SDC for ``func`` and for ``shift`` at each corner, since the port budgets
  count from a register that the constraints choose at each corner
- the sign-off configurations
- the kit's sequential library without the condition on the clock gates'
  arc, which otherwise leaves the registers behind every gate unclocked in
  ``shift``
- the list of the level's spare cells, with each instance's name, master,
  cluster and location, and whether an ECO has used it
- for the engine, its sign-off report (``ldpc_engine.report.json``), added
  in release 1.4 because the derivative's sign-off checks the engine's run
  from it
- for the engine, the mean clock arrival at its registers at slow, typical
  and fast in ps (``ldpc_engine.clock.csv``), which a top's clock tree and
  port budgets count from and which the engine's timing views do not carry,
  added in release 1.4 for the derivative's layout

Release 1.3 changes what ``dl_strobe`` does: the limit is lowered once per
rising edge, so PHY timing may hold the strobe high for more than one cycle
per deadline step, and two steps need a low cycle between them (interface
specification, Deadline strobe and iteration limit). Ports, pins, timing
budgets, views' pin lists and the base layers are those of release 1.2. Only
the masks of M1 to M4 and V1 to V3 change.

The top of release 1.3 was a metal-only ECO on the released top, handed off
with a list of its changes. From release 1.4.1 the hand-off top is laid out
anew (Release 1.4.1 below): its views come from ``build/pd_fix/top``, its
sign-off run ``build/signoff/ancud_ldpc_fix`` and its configuration
``signoff/ancud_ldpc_fix.toml`` with the files it includes, and the manifest
names that run. Every mask of the top changes against release 1.3. A spare
that an ECO wires in keeps its name, so the lists mark it as used: its output
is on a net. Only spares marked free can be taken for a later ECO.

From release 1.2 both levels carry clusters of spare cells in their base
layers (specification, Spare cells). Their inputs are tied low through tie
cells of their own cluster and their outputs are open, so a chip-level ECO
can take a spare from either level's list and connect it in metal only. The
spare flops' clock pins are tied too: an ECO that uses one connects it to
the nearest leaf net of the tree. The spares of the release layouts
(``make spare-cells``, ``make spare-reach``):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Master
     - Engine, cells
     - Engine, um2
     - Top, cells
     - Top, um2
   * - SDFHx1_ASAP7_75t_L (scan flop)
     - 81
     - 29.52
     - 177
     - 64.52
   * - NAND2xp5_ASAP7_75t_L
     - 108
     - 6.30
     - 236
     - 13.76
   * - NOR2xp33_ASAP7_75t_L
     - 108
     - 6.30
     - 236
     - 13.76
   * - INVx1_ASAP7_75t_L
     - 162
     - 7.09
     - 354
     - 15.48
   * - AOI21xp5_ASAP7_75t_L
     - 27
     - 1.97
     - 59
     - 4.30
   * - OAI21xp5_ASAP7_75t_L
     - 27
     - 1.97
     - 59
     - 4.30
   * - AOI22xp5_ASAP7_75t_L
     - 27
     - 2.36
     - 59
     - 5.16
   * - XNOR2xp5_ASAP7_75t_L
     - 27
     - 3.54
     - 59
     - 7.74
   * - BUFx2_ASAP7_75t_L
     - 27
     - 1.97
     - 59
     - 4.30
   * - HB1xp67_ASAP7_75t_L (delay cell)
     - 27
     - 1.57
     - 59
     - 3.44
   * - TIELOx1_ASAP7_75t_L (ties)
     - 81
     - 3.54
     - 177
     - 7.74
   * - all, in clusters
     - 702 in 27
     - 66.13
     - 1,534 in 59
     - 144.52

The spares take 1.24% of the engine's standard-cell area (5,325.7 um2) and
3.42% of the top's (4,227.5 um2). Every placed cell lies within 24.4 um of a
cluster centroid in the engine and 24.8 um at the top, against a bound of
30 um. The spares leak 0.47 uW an engine and 1.02 uW at the top at TT (1.1% and
1.9% of each level's leakage), and they draw no dynamic power.

The handoff is made only from the databases that the last sign-off runs
read. Timing read from the folder alone gives every setup and hold figure of
both sign-off runs within 0.1 ps (``make handoff-timing``).

Setup is signed off at SS and hold at FF, in both modes, on extracted
parasitics with 5% OCV. Power and drop are computed at TT. The register
files have typical views only, so every path through them is an estimate,
timed with a 10% derate on their arcs.


Release 1.4.1
-------------

Release 1.4.1 changes two behaviours of the top, both to what the interface
specification gives (Ingress and Register map, ``DROP_COUNT``; Register-port
reset alone). A run of beats without ``llr_first`` after a codeword with an
invalid code now counts in ``DROP_COUNT``, and a register-port reset alone no
longer hands the core the reset configuration before F. Ports, registers,
clocks, constraints and port budgets are unchanged.

The top is laid out anew from the mended RTL, on the released floorplan,
pins, grid and bumps and on the released engine, so every mask of the top
changes and the engine's do not. Its figures come from ``make signoff`` of
commit 11b37c9 (build/signoff/ancud_ldpc_fix):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup at SS, ``func`` / ``shift``
     - +10.1 ps / +432.9 ps
   * - hold at FF, both modes
     - +7.9 ps
   * - power at the peak workload, TT
     - 266.65 mW: eight engines at 32.71 mW (261.65 mW) and 5.00 mW of the
       top's own logic, 2.01 mW of it the clock tree
   * - static drop at peak, top's share (1.4%)
     - VDD 7.40 mV (1.06%) at engine 5, VSS 8.79 mV (1.26%) at engine 7
   * - with the engine's drop, 1.25 x peak (3%)
     - VDD 11.89 mV (1.70%), VSS 15.06 mV (2.15%)
   * - ``clk_core`` at the registers, SS / TT / FF
     - 468.1 / 362.0 / 300.6 ps on average; ``clk_cfg`` 163.0 / 129.1 /
       108.8 ps
   * - port registers from the mean / clock-pin slew at TT
     - within 13.7 ps / 52.3 ps
   * - hold cells
     - 1,387 (118.7 um2), 1,193 of them on the ingress pins
   * - spares
     - 1,534 in 59 clusters, 3.43% of the cell area, every cell within
       24.6 um of a cluster

The earliest column data reach the engines' ``ld_`` and ``ctl_`` inputs
20.2 ps (FF) and 54.9 ps (SS) after the engine's early mean arrival, and flat
timing holds them by +11.6 ps (Hold budget).


Six-engine derivative
---------------------

``ancud_ldpc6`` is the six-engine derivative, a hard block of
419.040 x 281.340 um in ASAP7, timed at 1.0 GHz at the slow corner. Six
copies of the released engine stand in three columns of two about the same
40.5 um spine, with the same 6.048 um channels and the same orientation as in
``ancud_ldpc``. Its function is release 1.4.1's, and its ports, clocks,
resets, modes and register map are those of ``ancud_ldpc``, except that
``CONFIG`` reads 6. The cell name is its own, so both tops can stand in one
library. It was added in release 1.4 and laid out anew with the mend of
release 1.4.1 on the same floorplan, pins, grid and bumps. Its figures come
from ``make signoff`` of commit 11b37c9 (release 1.4.1), DEF d8f94c9d.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 419.040 x 281.340 um, 117,892.7 um2, 1.489:1
   * - engines
     - e = 0 to 5, column e / 2 from the west, even e in the north row (R0),
       odd e in the south row (MX)
   * - spine
     - y = 120.420 to 160.920 um
   * - layers
     - signals on M2 to M7, power grid on M1, M2 and M7 to M9, as
       ``ancud_ldpc``

Stage ``5_pins`` places the pins by the rules of ``ancud_ldpc``, and the
routed layout keeps them.

.. list-table::
   :header-rows: 1
   :widths: 10 50 15 25

   * - Edge
     - Ports
     - Layers
     - Pins
   * - west
     - ``llr_*``
     - 251 on M4, 178 on M6
     - 429, y = 129.1 to 159.4 um
   * - east
     - ``out_*``, ``dl_strobe``, ``cfg_*``, ``clk_core``, ``clk_cfg``,
       ``rst_core_n``, ``rst_cfg_n``, ``test_mode``, ``scan_en``
     - 106 on M4, 79 on M6
     - 185, y = 121.4 to 159.9 um
   * - north
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, 8 to 11, 16 to 19,
       24 to 27 and 32 to 35
     - M7
     - 40
   * - south
     - ``scan_in`` and ``scan_out`` of chains 4 to 7, 12 to 15, 20 to 23,
       28 to 31 and 36 to 39
     - M7
     - 40

The port list keeps all 40 chains, so that both tops have the same ports.
At six engines eleven of them hold no flop (chain lengths from stage
``8_scan_stitch``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Shift clock
     - Flops
   * - 4e to 4e + 3, engine e = 0 to 5
     - ``clk_core``
     - 1,782 or 1,783
   * - 32
     - ``clk_cfg``
     - 101
   * - 33 to 36
     - ``clk_core``
     - 1,447 or 1,448
   * - 24 to 31, 37 to 39
     - none
     - 0, ``scan_in`` read by nothing, ``scan_out`` tied low

A full load takes 1,783 shift cycles, as in ``ancud_ldpc``.

The scan flops have only an inverted output, so a chain inverts when it
holds an odd number of flops: within each engine chains 1 and 3, and at the
top chains 32, 33 and 35 (``make scan-flush-derivative``, which shifts every
chain of the routed netlist).

Bumps and grid
~~~~~~~~~~~~~~

The bumps stand on a 50 um pitch in nine columns centred on the die
(x = 9.5 to 409.5 um) and six rows from 25 um in at the south (y = 25 to
275 um). VDD and VSS alternate along every row and column, so each rail has
27 bumps and every column carries both.

.. list-table:: Bumps of the derivative, north at the top
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x (um)
     - 9.5
     - 59.5
     - 109.5
     - 159.5
     - 209.5
     - 259.5
     - 309.5
     - 359.5
     - 409.5
   * - 275
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each bump column carries four M9 straps, VDD, VSS, VDD and VSS from west to
east, 6 and 2 um west and 2 and 6 um east of the column, and M8 and M7 are
those of ``ancud_ldpc``. Sign-off feeds each bump on both straps of its net,
at its centre and at both ends of its 16 um footprint, at the points that the
derivative's configuration lists, and the package must connect each bump the
same way.

Power
~~~~~

Each engine counts with the power of the released engine's sign-off run,
32.7 mW at the peak workload at TT (build/signoff/ldpc_engine), register
files included.

At the peak workload the derivative draws 200.28 mW at TT: 196.24 mW in the
six engines and 4.04 mW in the top's own logic, of which 1.62 mW is its clock
tree. The top's static drop at peak is 6.29 mV (0.90%) on VDD at engine 1 and
7.67 mV (1.10%) on VSS at engine 5, against the top's share of 1.4%. With the
engine's own drop (2.11 and 3.26 mV) at 1.25 times peak, the worst engine sees
10.50 mV (1.50%) on VDD and 13.66 mV (1.95%) on VSS, against 3%. The maps in
doc/images/ir_ancud_ldpc6_VDD.png and ir_ancud_ldpc6_VSS.png are those of
release 1.4's layout (runs/derivative.rst), whose drop was within 0.01 mV of
these.

Budgets
~~~~~~~

The port budgets, clocks, uncertainty and drop share are those of
``ancud_ldpc`` (Ports, Clocks and resets), locked for the derivative in
``signoff/ancud_ldpc6.limits.toml``. The engine's hold budget at its
``ld_`` and ``ctl_`` inputs applies unchanged (Hold budget).

The registers of ``clk_core`` see the clock 410.1 ps after the pin at SS,
312.6 ps at TT and 257.2 ps at FF on average, and those of ``clk_cfg`` 81.2,
60.3 and 48.8 ps. The port registers lie within 16.5 ps of that mean, and the
worst clock-pin slew at TT is 54.0 ps. Setup at SS is +36.5 ps (``func``) and
+509.1 ps (``shift``), hold at FF +8.4 ps and +5.7 ps, and hold repair left
1,604 cells.

Views
~~~~~

``make handoff`` writes the derivative's views to build/handoff/ancud_ldpc6,
beside those of the engine and of release 1.4.1's top, and its manifest names
the derivative's sign-off run (build/signoff/ancud_ldpc6):

- GDS with the six engines merged in, the engine's cell taken from the
  engine's hand-off GDS
- LEF abstract with the supply pins on the M9 straps
- Liberty timing models at SS, TT and FF
- netlists with and without supply pins
- SPEF of the routed layout
- SDC for ``func`` and for ``shift`` at each corner
- the configurations ``ancud_ldpc6.toml``, ``ancud_ldpc6.limits.toml`` and
  ``top_modes.toml``

The derivative reads the engine only from the engine's hand-off
(build/handoff/ldpc_engine), which ``make handoff-engine`` writes right after
the engine's sign-off. The engine's sign-off report and its table of mean
clock arrival were added to that hand-off for the derivative (Views and
corners).


Open items and differences from intent
--------------------------------------

- The register files are clocked with the registers, not ahead of them as
  planned. Three ways of building the early offset into the engine's tree
  failed (run record Register-file clocks ahead of the registers, three
  attempts).
- Hold repair still adds cells: 1,034 in the engine and 1,387 at the top of
  release 1.4.1, 9,659 in the chip, against 59,581 in release 1.0 (run records
  Hold-cell recovery for release 1.1 and Spare cells at both levels). The
  largest classes are the top's ingress pins (1,193 cells), whose minimum delay stays
  0 ps, and the engine's register to register paths (658) and register-file
  inputs (341).
- Sign-off reads the hold of the top's ingress pins 4 to 6 ps below the
  flow, and of paths into the engines' timing views and into the register
  files up to 3 ps below. The port budgets count from a register that each
  session picks near the mean clock arrival, and sign-off's extraction puts
  the deep west end of the top's tree a little later against that mean; the
  rest has no cause found. The top's hold pass pads the ingress pins against
  a 6 ps guard, and the hold ECOs keep 10 ps (top) and 8.5 ps (engine).
- The top's VSS drop at peak was 1.70% against its share of 1.4% with the
  bump columns, because the east edge lay 85 um from the last VSS column.
  With the checkerboard it is 1.26% (VDD 1.06%).
- The two synchronizers that carry each domain's reset into the other can
  be neither set nor read by a tester.
- No reset run has been made on the netlists, and capture is not timed.
- The kit has no LVS deck, so sign-off traces the GDS's metal and vias to the
  cells' pins and extracts no device. The top's DRC deck ran on 331 of the
  die's 1,653 windows, and 680,506 markers in 16 rules that the kit's own
  blocks break too are not judged.

Mutants survive in the sign-off runs of releases 1.0 to 1.2: five of the engine's
draw (30, 90, 93, 99 and 103) and four of the top's (14, 26, 91 and 104), with
29 of 30 and 28 of 30 caught in all. Four of them are answered outside the
sign-off bench, and five stay misses. The specification (Verification,
Mutants) gives each one's logic and answer. The draws of release 1.4.1 over
the mended RTL left the top's 6, 14, 26 and 104 and the derivative's 6, 13,
17 and 98. Survivor 6 of both, the strobe port register without its reset,
is caught by the four-state reset run (``make fix-mutants``). The top's 14
and 104 are those above, and the derivative's 13 and 98 the same logic at
other numbers of the draw. The derivative's 17, the reset term of a register
file's read clock gate inverted, was not tried outside sign-off.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Logic
     - Answer
   * - top 14
     - ``scan_en`` stuck low in the test enable of a register file's read
       clock gate
     - proved equal at the wrapper's ports (``make mutant-proofs``)
   * - engine 90
     - reset term taken out of a rotation clock gate's enable
     - caught by the four-state reset run (``make reset-4state-fault``)
   * - engine 99
     - reset term stuck on in a read clock gate's enable
     - proved equal at the wrapper's ports
   * - engine 103
     - reset term taken out of a read clock gate's enable
     - proved equal at the wrapper's ports, and caught by the four-state
       reset run
   * - engine 30, engine 93, top 26, top 91, top 104
     - the decision token's speculative flag, a reset of the decode stages,
       a write enable of a variable-to-check bank, the reset value of the
       configuration-change flag, a column compare in a rotation clear
     - misses: no run shows them at the ports, and the equivalence checker
       cannot prove them equal register by register

1.1 GHz speed grade
-------------------

``ancud_ldpc_g11`` is the 1.1 GHz speed grade of the eight-engine product,
release 1.5. It is a hard block of 560.736 x 281.340 um in ASAP7, timed with
a core period of 0.909 ns at the slow corner. Its function is release 1.3's,
and it is laid out anew from the same sources, with eight copies of the
grade's engine ``ldpc_engine_g11`` (135.648 x 120.420 um) in the places of
``ancud_ldpc``. Ports, pins, bumps, clocks other than ``clk_core``, resets,
modes and register map are those of ``ancud_ldpc``, and ``CONFIG`` reads 8.
Both cells have names of their own, so the grade and the 1.0 GHz product can
stand in one library. The grade is a drop-in on the same package: every pin
and every bump is where the 1.0 GHz top has it.

The grade is not yet released. Its figures below come from the working
sign-off runs of runs/speed_grade.rst (top DEF 6e4a84bb), in which the top
still misses setup at its ingress pins.

Differences from the 1.0 GHz product
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``ancud_ldpc``
     - ``ancud_ldpc_g11``
   * - cells
     - ``ancud_ldpc``, ``ldpc_engine``
     - ``ancud_ldpc_g11``, ``ldpc_engine_g11``
   * - ``clk_core`` in ``func``
     - 1.000 ns
     - 0.909 ns
   * - crossing and reset-pin wire bound
     - 1.0 ns
     - 0.909 ns
   * - register-file peak power, 64x64 and 128x64
     - 0.8 and 1.1 mW
     - 0.88 and 1.21 mW
   * - uplink at rate 5/6, eight iterations
     - at least 7.1 M codewords/s
     - at least 8.0 M codewords/s
   * - sign-off runs
     - build/signoff/ldpc_engine, build/signoff/ancud_ldpc_eco
     - build/signoff/ldpc_engine_g11, build/signoff/ancud_ldpc_g11

Two RTL changes of the grade (``grade/ingress_gate.patch`` and
``grade/egress_ready.patch``) move port paths inside the block. The staging
entries' clock gates take their enable from registered state alone, so
``llr_valid`` reaches no clock gate, and the egress output register takes a
value formed from registered state, so ``out_ready`` only enables it. Neither
changes a port's protocol or a cycle count.

The cycle counts are those of release 1.3: 1,089 cycles a codeword at rate
5/6 and eight iterations, with 123 cycles an iteration (215 at rate 1/2) and
no overhead. The uplink bar is that of the four-stream case at nine
iterations, 7.1 M codewords/s, taken back to the bench's eight-iteration
figure: 7.1 M x (1,089 + 123) / 1,089 = 7.90 M, so we ask for 8.0 M. The
grade's bench also runs limit 9 at rate 5/6 on its own, against 7.1 M
(7.26 M in the working run).

Clocks and budgets
~~~~~~~~~~~~~~~~~~

Setup uncertainty stays 30 ps on ``clk_core`` and hold uncertainty 8 ps.
``clk_cfg`` runs at 4.0 ns, and both clocks run at 10 ns in ``shift``. The
constraints bound every crossing's wire, and the wire of the reset pins, to
one core period, which is now 909 ps.

The port budgets keep their values in ps, because the demapper's timing is
committed and the MAC and PHY timing have not changed. The block's own share
of the core cycle is therefore 91 ps shorter on every core port.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left to the block at 1.0 GHz
     - Left to the block at 1.1 GHz
   * - ingress ``llr_*`` (minimum 0 ps)
     - 650 ps
     - 350 ps
     - 259 ps
   * - egress ``out_*``
     - 450 ps
     - 550 ps
     - 459 ps
   * - deadline ``dl_strobe``
     - 400 ps
     - 600 ps
     - 509 ps
   * - register port ``cfg_*``
     - 2.0 ns
     - 2.0 ns of 4.0 ns
     - 2.0 ns of 4.0 ns

The delays count from the mean clock arrival at the top's own registers, as
for ``ancud_ldpc``. The engine's hold budget of 55 ps at its ``ld_`` and
``ctl_`` inputs applies unchanged (Hold budget).

In the working sign-off the top's ``clk_core`` insertion was 464.6 ps at SS,
and its port registers stood at most 34.3 ps from the mean arrival (limit
45 ps). The ingress entry gates and header port registers are clocked 15 to
31 ps ahead of the mean at SS, so that their pins' hold at FF needs fewer hold
cells.

The worst clock-pin slew at TT is 46.8 ps, against 60 ps.

Power
~~~~~

The bumps are those of ``ancud_ldpc`` (Power). Peak power rises with the
clock, by estimate to about 36 mW an engine and 293 mW for the die, against
32.7 and 267.7 mW at 1.0 GHz, so the grade's top has wider straps on its two
upper layers. With them every bump of both rails reaches two M8 straps of its
own net, the north row included. The drop shares stay 1.0% for the engine
and 1.4% for the top at peak.

.. list-table::
   :header-rows: 1

   * - Layer
     - ``ancud_ldpc``
     - ``ancud_ldpc_g11``
   * - M9
     - 1.6 um, 2.4 um apart
     - 1.9 um, 2.1 um apart
   * - M8
     - 1.6 um on a 10 um pitch, first centre 2.5 um above the south edge
     - 2.0 um on an 8 um pitch, first centre 4.0 um above the south edge

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - engine at peak, TT
     - 36.16 mW
   * - die at peak, TT
     - 295.2 mW (eight engines and 5.9 mW of the top's own)
   * - engine drop at peak, worst rail
     - 0.50% (3.52 mV)
   * - top drop at peak, both rails, bump to engine pin
     - 1.01% (7.10 mV) and 0.97% (6.82 mV)

Views
~~~~~

The grade's engine is handed off by a step of its own, ``make
handoff-engine-g11``, right after the engine's sign-off and from that run
alone. The grade's top reads the engine only from there, and its sign-off
takes the engine's GDS, timing views and sign-off report from that folder.
``make handoff`` adds the top beside the 1.0 GHz levels. Every view carries
the grade's cell names:

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - build/handoff/ldpc_engine_g11
     - ``ldpc_engine_g11.gds``, ``.lef``, ``.v``, ``.pg.v``, ``.spef``,
       ``ldpc_engine_g11_SS.lib``, ``_TT.lib``, ``_FF.lib``, SDC for
       ``func`` and ``shift`` at each corner, ``.report.json``,
       ``.clock.csv``, ``.spares.csv``, ``.timing_check.txt``, the
       configurations and ``manifest.json``
   * - build/handoff/ancud_ldpc_g11
     - ``ancud_ldpc_g11.gds`` with the eight engines merged in, ``.lef``,
       ``.v``, ``.pg.v``, ``.spef``, ``ancud_ldpc_g11_SS.lib``,
       ``_TT.lib``, ``_FF.lib``, SDC for ``func`` and ``shift`` at each
       corner, ``.spares.csv`` and the configurations

The SDC files hold the 0.909 ns period, which the hand-off takes from the
grade's sign-off configurations. The engine's GDS has no release record yet,
so its manifest gives its content hash with no released value to compare.
Timing read from the folder alone must give every setup and hold figure of
both grade runs within 0.1 ps (``make handoff-timing``). The engine's folder
did so in the working run (12 of 12 figures); the top's folder is made only by
the release run.
