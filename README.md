# ancud-ldpc

ancud-ldpc is the uplink LDPC decoder array of a Wi-Fi 7 access-point baseband. It decodes the
twelve QC-LDPC codes of IEEE Std 802.11 (648, 1,296 and 1,944-bit codewords at rates 1/2 to 5/6)
with layered offset min-sum, in eight identical engines under one top, and releases each user's
codewords in dispatch order. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV) with a grid fed from a bump array. The design has two levels: the engine
partition `ldpc_engine` (22 register files) and the top `ancud_ldpc`.

![Routed top: eight engines in two rows, the spine between them](doc/images/ancud_ldpc_routed.png)

The picture is the routed top of release 1.2, drawn by `flow/top/12_image.tcl` from the routed
layout of that release run (`make image-top-routed`): engines dark grey, the top's units in colour
along the spine. The routed engine of the same run is in `doc/images/ldpc_engine_routed.png`
(`make image-engine`, copied from `build/pd/engine`).

## Releases

Releases are named by their commit. Each is the commit of one `make signoff` on a clean checkout
that gave `SIGNOFF PASS` at both levels with the release bars and passed every own check.

| release | commit | run | what it brought |
|---|---|---|---|
| 1.2 | 70acb73 | `make signoff` on a clean checkout, 73 minutes (runs/release_signoff.rst) | spare cells in the base layers of both levels, ready for metal-only ECOs (runs/spare_cells.rst, runs/spare_eco_trial.rst) |
| 1.1 | fc2eecf | `make signoff` on a clean checkout, 76 minutes (runs/release_signoff.rst) | hold cells recovered: 10,384 in the chip, against 59,581 (runs/hold_recovery.rst) |
| 1.0 | dd6d310 | `make signoff` on a clean checkout, 79 minutes (runs/release_signoff.rst) | both levels signed off |

## Release 1.2

`make signoff` on a clean checkout of commit 70acb73 rebuilt both levels from the sources to GDS,
ran the whole sign-off of each level with the release bars (`signoff run ... --release`), then the
project's own checks, in 73 minutes. Its last lines were:

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

There is no `signoff/pending`. Release 1.2 puts clusters of spare cells into the base layers of
both levels (doc/plan.rst, Spare cells), so that a later functional fix can be made in metal only.
The RTL is frozen at commit 7101f1f (doc/plan.rst, RTL freeze), and the testbench and vector sets
are those of release 1.0. Each cluster holds three of the design's scan flops, four NAND2, four
NOR2, six inverters, an AOI21, an OAI21, an AOI22, an XNOR2, a buffer and a delay cell, all of the
base flavour, with every input tied low through three tie cells of its own and every output open.
The spare flops are off the clock tree and the scan chains. From that run (`make spare-cells`,
`make spare-reach`):

| spares | engine | top |
|---|---|---|
| clusters | 27 (7 at focus units, 18 on the grid, 2 for reach) | 59 (15 at focus units, 35 on the grid, 9 for reach) |
| cells | 702: 81 SDFHx1, 108 NAND2xp5, 108 NOR2xp33, 162 INVx1, 27 each of AOI21xp5, OAI21xp5, AOI22xp5, XNOR2xp5, BUFx2, HB1xp67, 81 TIELOx1 | 1,534: 177 SDFHx1, 236 NAND2xp5, 236 NOR2xp33, 354 INVx1, 59 each of AOI21xp5, OAI21xp5, AOI22xp5, XNOR2xp5, BUFx2, HB1xp67, 177 TIELOx1 |
| area | 66.1 um2, 1.24% of the level's 5,325.7 um2 of standard cells | 144.5 um2, 3.42% of 4,227.5 um2 |
| farthest placed cell from a cluster centroid | 24.4 um (bound 30 um) | 24.8 um (bound 30 um) |
| leakage at TT, sign-off power tables | 0.47 uW, 1.1% of the level's leakage | 1.02 uW, 1.9% of the level's leakage |

A trial ECO at each level wired two spare inverters of one cluster into a net as a pair and routed
the changed nets alone; sign-off's `frozen` check (keeping base layers, logic, pins and outline)
found no cell added, removed, resized or moved, with four nets rerouted, and `slack` and `routing`
passed (runs/spare_eco_trial.rst, `make spare-eco-engine`, `make spare-eco-top`). The hand-off
lists each level's spares with their locations (`make handoff`). Every figure below comes from
that `make signoff` run of commit 70acb73 (logs in `build/checks/` and `build/signoff/` of the
run) unless its row names another run.

| target (specification) | bound | measured | run |
|---|---|---|---|
| sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, release bars | `make signoff-engine` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, release bars | `make signoff-top` |
| setup at SS, engine (func, extracted, 5% OCV, 30 ps) | slack >= 0; 1.2: >= +50 ps | +95.2 ps | sign-off `slack` |
| hold at FF, engine (8 ps) | slack >= 0; 1.2: >= +5 ps | +6.4 ps | sign-off `slack` |
| setup at SS, top (views of the routed engine) | slack >= 0; 1.2: >= +10 ps | +18.7 ps (func), +434.9 ps (shift) | sign-off `slack` |
| hold at FF, top | slack >= 0; 1.2: >= +5 ps | +8.3 ps (func and shift) | sign-off `slack` |
| flat timing across both levels, both modes | slack >= 0 | setup +15.1 ps (SS), hold +8.6 ps (FF) | `make flat-timing` |
| hold of the engines' column inputs, flat | slack >= 0 | +11.4 ps (FF), through 3,376 `ld_` and `ctl_` inputs | `make flat-timing` |
| clock-pin slew at TT | <= 60 ps | engine 23.4 ps; top 48.3 ps | sign-off `clocks` |
| port registers near the mean clock arrival | <= 50 ps (5% of the period) | engine 8.6 ps; top 16.2 ps | sign-off `clocks` |
| static IR drop at peak, engine share | <= 1.0% | VDD 0.30% (2.11 mV), VSS 0.47% (3.26 mV) at 0.7 V | sign-off `ir` |
| static IR drop at peak, top share | <= 1.4% | VDD 1.06% (7.40 mV), VSS 1.26% (8.79 mV) at 0.7 V | sign-off `ir` |
| static IR drop at 1.25 x peak, both levels | <= 3% a rail | VDD 1.70%, VSS 2.15% at the worst engine | `make ir-budget` |
| power at peak, engine | about 35 mW; 1.2: <= 32.85 mW and the spares' leakage | 32.71 mW (19.55 mW register files) | sign-off `power` |
| power at peak, top | 1.2: <= 267.7 mW and the spares' leakage | 266.5 mW, each engine at 32.71 mW | sign-off `power` |
| hold cells, engine / top / chip (spares aside) | 1.2: <= 2,500 / 2,500 | 1,034 (68.6 um2) / 2,074 (152.0 um2) / 10,346 | `make hold-cells` |
| DRC and LVS, both levels | clean | 0 violations at both levels; LVS traced to the cells' pins, the kit has no device deck | sign-off `drc`, `lvs` |
| testbench, both levels | all runs pass | 12 runs pass, also on netlists from random state | sign-off `bench`, `gatesim` |
| coverage of lines / branches | 90% | engine 99.94% / 99.92%; top 99.96% / 99.94% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | engine 96.7% / 80%; top 93.3% / 90% | sign-off `mutants` |
| equivalence, netlists against RTL | proved | both levels, synthesized and routed | sign-off `equiv`, `rtl` |
| iteration, 1,944 bits, rate 1/2 | <= 235 cycles | 215 | bench `test=workload` (goal) |
| iteration, 1,944 bits, rate 5/6 | <= 130 cycles | 123 | bench `test=r56` (goal) |
| load and drain a codeword | <= 60 cycles | 0 | bench (goal) |
| uplink case, rate 5/6, eight iterations | >= 7.1 M codewords/s | 7.35 M (1,089 cycles a codeword, eight engines) | bench `test=r56` (goal) |
| die area at the freeze | 157,400 to 157,758 um2 | 157,757.5 um2 (560.736 x 281.340 um) | sign-off `goals` |
| engine area at the freeze | 16,300 to 16,335 um2 | 16,334.7 um2 (135.648 x 120.420 um) | sign-off `goals` |
| engine utilization, spares counted | 47% +- 1.5 | 47.6% placed, 49.8% routed | `make engine-utilization` |
| die aspect, plain channels | near 2:1; <= 12 um | 1.993:1; 6.05 um | `make top-outline` |
| cells in all | about 223,000 | 255,518 synthesized, buffers and ties aside (8 x 30,024 + 15,326); 255,575 with them (8 x 30,030 + 15,335) | sign-off `size` of the top |
| register files | 176 | 176 | synthesis |
| SLVT share, each level | <= 32% | engine 0.1%, top 4.2% | `make vt-share-final` |
| scan chains flushed, routed netlists | every chain | engine 4 chains of 1,782 and 1,783 flops; top 38 chains (32 through the engines); spare flops on none | `make scan-flush` |
| no control output unknown after reset | none | none, with every gate enable low at the start | `make reset-4state` (continuous integration) |
| hand-off views equal to the signed-off ones | every figure | 24 setup and hold figures of both levels read back from `build/handoff` of the release checkout, each equal to sign-off within 0.001 ps; the hand-off also lists the spares of each level | `make handoff`, `make handoff-timing` |

Release 1.1 (fc2eecf) and 1.0 (dd6d310) are recorded in runs/release_signoff.rst.

## Open items

- Hold repair still adds 1,034 cells to the engine and 2,074 to the top. The top's largest class
  is its ingress pins (1,578 cells), whose external minimum delay stays 0 ps as the requirements
  have it; one buffer per pin ahead of the fork to the three entries overflowed the global route.
  The engine's are register-to-register paths (658) and register-file inputs (341), since the
  register files are still clocked with the registers, not ahead of them as the plan intended
  (runs/engine_macro_clock.rst).
- Sign-off reads the hold of the top's ingress pins 4 to 6 ps below the flow, and the hold of
  paths into the engines' views and into the register files up to 3 ps below. The port budgets
  count from a register that each session picks near the mean clock arrival, and sign-off's
  extraction puts the deep west end of the top's tree a little later against that mean; the
  cause of the rest is not found. The top's hold pass pads the ingress pins against a 6 ps guard,
  and the hold ECOs keep 10 ps (top) and 8.5 ps (engine) (runs/spare_cells.rst).
- A used spare keeps its name. The own checks count a spare as used once its output is on a net,
  and then as design logic (runs/spare_use.rst). The trial ECOs were judged by `frozen`, `slack`
  and `routing` only.
  A spare flop's clock pin is tied, so an ECO that uses one connects it to a leaf of the tree and
  times that leaf again.
- The top carries 3.42% of its cell area in spares, more than the 1% asked for, because the tap
  cells in the channels between the engines count among the cells that must lie within 30 um of
  a cluster.
- Five mutants stay misses (engine 30 and 93, top 26, 91 and 104) and four more are answered
  outside the sign-off bench, by proof or by the four-state reset run (doc/plan.rst, Mutants).
  In the release 1.2 run the top's mutant check tried its survivors for equivalence; the machine
  had a swap file of 24 GB for it (runs/spare_cells.rst).
- The top's VSS drop leaves little of its share, and the VSS rail reads about 1.2 mV above VDD at
  the same engines for a cause we have not traced (runs/top_grid_checker.rst).
- The two synchronizers that carry each domain's reset into the other cannot be set or read in
  test, and no reset run has been made on the netlists.
- Flat timing reads the flow's one extraction for both corners.
- The kit has no LVS deck or antenna rules; sign-off's DRC ran on a sample of the top's windows.
- The design review's state is in doc/design_review.rst.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's tests; the testbench at both levels through `signoff run ... --only
lock,design,bench`, under the four-state simulator and with the grant check bound into every
engine; the mutants and coverage at both levels; synthesis and the equivalence of both netlists
and of the placed engine with the RTL; the engine's layout through global placement with the flow
gates and the floorplan and scan check; the top placed on the engine's early views with the same
gates; the SLVT share; the spare cells of both placed levels; `signoff run --early` at both
levels; and the scan flush through every chain and the four-state reset runs, each with its bad
inputs. The parts run side by side in five lanes with their thread counts pinned (`mk/ci.mk`),
and each leaves its log and verdict in `build/ci/`. The last run on a clean checkout, of commit
7f8f5b2 through `.ci/run` with an empty HOME, took 22 minutes (1,344 s), with all 28 parts
passed. A run on 6f053d0's parent (b6086df, the code of release 1.2) had failed two parts, the
top's placement gates and the reach check's fault run, both own checks that `make signoff` does
not run; 6f053d0 mended both.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off at both
levels with the release bars and then the project's own checks (flat timing, engine utilization,
SLVT share, top outline, IR at 1.25 times peak, the hold cells by count and by class, the arrivals
at the engines' column inputs, the scan flush of the routed netlists, and the spare cells' reach,
mix and share). The engine's sign-off runs beside the top's layout. It runs outside continuous integration; on a clean checkout of
70acb73 it took 73 minutes on 15 cores. `make signoff-figures` then writes the main figures
of both sign-off runs into `runs/signoff.csv`, which sign-off's record check holds the next run to.
`make handoff` then collects the views for chip integration, and `make ir-maps` draws the drop
maps from the sign-off runs.

| target | what it does |
|---|---|
| `make route-engine`, `make views-engine` | the engine from synthesis to GDS, and its LEF and one timing view a corner |
| `make route-top` | the top from synthesis to GDS, on the routed engine's views |
| `make signoff-engine`, `make signoff-top` | the whole sign-off of one level |
| `make flat-timing` | setup at SS and hold at FF across both levels, in both modes, and the hold of the engines' column inputs |
| `make hold-cells`, `make hold-cell-classes` | the hold cells of both levels from the sign-off power tables, and by the class of path they pad in the routed layouts |
| `make spare-reach`, `make spare-cells` | the distance from every placed cell to the nearest cluster of free spares in both routed layouts, and the spares by master (placed, used, free) with the free share of the cell area, mix, ties and power |
| `make spare-reach-eco`, `make spare-cells-eco`, `make vt-share-eco`, `make hold-cells-eco`, `make hold-cell-classes-eco`, `make scan-flush-top-eco` | the same checks on the top of release 1.3 (`ECO_TOP_LAYOUT`, by default `build/pd/top_eco`), whose used spares count as design logic (runs/spare_use.rst) |
| `make spare-eco-engine`, `make spare-eco-top` | the trial metal-only ECO on a routed level, judged by sign-off's `frozen`, `slack` and `routing` against the released layout (runs/spare_eco_trial.rst) |
| `make engine-boundary` | the earliest arrival of the top's column data at the engines' inputs, at FF and SS |
| `make ir-maps` | the drop maps of both rails at both levels at 1.25 times peak, from the sign-off runs (doc/images) |
| `make mutant-proofs` | equivalence proofs of the mutants that only the register-file wrappers hold |
| `make handoff`, `make handoff-timing` | the views of both levels for chip integration in `build/handoff`, from the databases of the last sign-off runs, and their timing from that folder alone against the sign-off figures (runs/handoff.rst); the top of release 1.3 (`HANDOFF_TOP_LAYOUT`) takes the released top's place once its layout is there, with its ECO change list |
| `make vectors` | regenerates `rtl/eng_tables.sv` and `tests/cases/` from the model |
| `make synth`, `make synth-units` | flat netlists of both levels, and cell counts by unit |
| `make model` | the Murphi models of the release protocol and the tracker pipeline |

## What the project needs

- The `signoff` command, which is the project's sign-off.
- The installed synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each one runs.
- OpenROAD (pictures and the floorplan check), Verilator (used by `signoff` and by the grant
  check), KLayout's Python module (the GDS merge), the ASAP7 platform of OpenROAD-flow-scripts in
  `$FLOW_HOME`, Tcl, and Python 3 with NumPy and pytest. `make model` installs Debian's `rumur`,
  and `make ir-maps` installs Matplotlib for the drop maps.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the integration notes (`integration.rst`), the design-review record, the layout pictures and drop maps |
| `model/` | the bit- and cycle-exact Python model, its tests, the table and vector generators, the Murphi models |
| `rtl/` | the SystemVerilog of both levels (`rtl/eng_tables.sv` is generated by `model/tables.py`) |
| `tb/` | the top-level testbench, the grant checker, the scan-flush and reset benches, the register-file models |
| `tests/cases/` | vector sets generated by `model/vectors.py`, the reset faults of `make reset-4state`, the mutant patches of `make mutant-proofs` |
| `constraints/` | one SDC a level, with the `func`, `shift` and layout modes |
| `flow/` | the layout stages of both levels and their settings |
| `mk/` | make rules of the top's layout, the own checks, the verification runs, coverage, continuous integration, the hand-off and the mutant proofs |
| `scripts/` | the floorplan and scan check, flat timing, the SLVT count, the IR budget and maps, the bump currents and grid estimate, chain tracing, the hold-cell count and classes, the column-input arrivals, the record of figures, the hand-off |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the design descriptions; a pending list stands in `signoff/` only while an item is open |
| `runs/` | the table of runs, the records of the runs that decided something, `signoff.csv` (written by `make signoff-figures`) |
| `tools/` | everything specific to the installed tools |
