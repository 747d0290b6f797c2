# ancud-ldpc

ancud-ldpc is the uplink LDPC decoder array of a Wi-Fi 7 access-point baseband. It decodes the
twelve QC-LDPC codes of IEEE Std 802.11 (648, 1,296 and 1,944-bit codewords at rates 1/2 to 5/6)
with layered offset min-sum, in eight identical engines under one top, and releases each user's
codewords in dispatch order. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV) with a grid fed from a bump array. The design has two levels: the engine
partition `ldpc_engine` (22 register files) and the top `ancud_ldpc`.

![Routed top: eight engines in two rows, the spine between them](doc/images/ancud_ldpc_routed.png)

The picture is the routed top, drawn by `flow/top/12_image.tcl` from the routed layout (`make
image-top-routed`): engines dark grey, the top's units in colour along the spine. The routed
engine is in `doc/images/ldpc_engine_routed.png` (`make image-engine`).

## Release 1.0

Release 1.0 is commit dd6d310, tagged `v1.0`. `make signoff` on a clean checkout of that commit
rebuilt both levels from the sources to GDS and ran the whole sign-off of each level with the
release bars (`signoff run ... --release`), then the project's own checks. Its last lines were:

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are signed off: `SIGNOFF PASS` at the engine and at the top, with nothing pending
(there is no `signoff/pending`), and every own check of `make signoff` passes. What stays open
is listed under Open items.

The RTL is frozen at commit 7101f1f (doc/plan.rst, RTL freeze). The outline at the freeze is
135.648 x 120.420 um for the engine (16,334.7 um2) and 560.736 x 281.340 um for the die
(157,757.5 um2, 1.993:1). Every figure below comes from that `make signoff` run of commit
dd6d310 (logs in `build/checks/` and `build/signoff/` of the run) unless its row names another run.

| target (specification) | bound | measured | run |
|---|---|---|---|
| sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, release bars | `make signoff-engine` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, release bars | `make signoff-top` |
| setup at SS, engine (func, extracted, 5% OCV, 30 ps) | slack >= 0 | +55.3 ps | sign-off `slack` |
| hold at FF, engine (8 ps) | slack >= 0 | +6.8 ps | sign-off `slack` |
| setup at SS, top (views of the routed engine) | slack >= 0 | +12.4 ps (func), +450.8 ps (shift) | sign-off `slack` |
| hold at FF, top | slack >= 0 | +2.8 ps (func and shift), after the hold ECO | sign-off `slack` |
| flat timing across both levels | slack >= 0 | setup +15.1 ps (SS), hold +3.3 ps (FF) | `make flat-timing` |
| clock-pin slew at TT | <= 60 ps | engine 24.8 ps; top 47.8 ps | sign-off `clocks` |
| port registers near the mean clock arrival | <= 50 ps (5% of the period) | engine 11.7 ps; top 14.1 ps | sign-off `clocks` |
| static IR drop at peak, engine share | <= 1.0% | VDD 0.32% (2.26 mV), VSS 0.45% (3.17 mV) at 0.7 V | sign-off `ir` |
| static IR drop at peak, top share | <= 1.4% | VDD 1.06% (7.45 mV), VSS 1.26% (8.85 mV) at 0.7 V | sign-off `ir` |
| static IR drop at 1.25 x peak, both levels | <= 3% a rail | VDD 1.73%, VSS 2.15% at the worst engine | `make ir-budget`, `make ir-maps` |
| power at peak, engine | about 35 mW | 32.9 mW (19.55 mW register files) | sign-off `power` |
| power at peak, top | | 268.1 mW, each engine at 32.9 mW | sign-off `power` |
| DRC and LVS, both levels | clean | 0 violations at both levels; LVS traced to the cells' pins, the kit has no device deck | sign-off `drc`, `lvs` |
| testbench, both levels | all runs pass | 12 runs pass, also four-state and on netlists from random state | sign-off `bench`, `gatesim`; `make bench-4state` |
| coverage of lines / branches | 90% | engine 99.94% / 99.92%; top 99.96% / 99.94% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | engine 96.7% / 80%; top 93.3% / 90% | sign-off `mutants` |
| equivalence, netlists against RTL | proved | both levels, synthesized and routed | sign-off `equiv`, `rtl`; `make equiv` |
| iteration, 1,944 bits, rate 1/2 | <= 235 cycles | 215 | bench `test=workload` (goal) |
| iteration, 1,944 bits, rate 5/6 | <= 130 cycles | 123 | bench `test=r56` (goal) |
| load and drain a codeword | <= 60 cycles | 0 | bench (goal) |
| uplink case, rate 5/6, eight iterations | >= 7.1 M codewords/s | 7.35 M (1,089 cycles a codeword, eight engines) | bench `test=r56` (goal) |
| die area at the freeze | 157,400 to 157,758 um2 | 157,757.5 um2 (560.736 x 281.340 um) | sign-off `goals` |
| engine area at the freeze | 16,300 to 16,335 um2 | 16,334.7 um2 (135.648 x 120.420 um) | sign-off `goals` |
| engine utilization | 47% | 47.0% placed | `make engine-utilization` |
| die aspect | near 2:1 | 1.993:1 | `make top-outline` |
| plain channels | <= 12 um | 6.05 um | `make top-outline` |
| cells in all | about 223,000 | 255,518 in the netlists (8 x 30,024 + 15,326) | sign-off `size` |
| register files | 176 | 176 | synthesis |
| SLVT share, each level | <= 32% | engine 0.1%, top 3.2% | `make vt-share-final` |
| scan chains flushed | every chain | engine 4 chains, top 38 chains (32 through the engines) | `make scan-flush` |
| no control output unknown after reset | none | none, with every gate enable low at the start | `make reset-4state` |
| hand-off views equal to the signed-off ones | every figure | setup and hold of both levels read back from `build/handoff` | `make handoff-timing` |

The scan flush and the four-state reset runs are part of `make ci` and were not run in the `make
signoff` run. Their figures come from the clean-checkout run of `make ci` on commit 16392de, which
differs from dd6d310 only in its continuous integration lanes and the README; there the scan
flush runs on the placed netlists of both levels.

## Open items

- The register files are clocked with the registers, not ahead of them as the plan intended
  (runs/engine_macro_clock.rst), so hold repair inserts about 6,300 buffers in the engine.
- Five mutants stay misses (engine 30 and 93, top 26, 91 and 104) and four more are answered
  outside the sign-off bench, by proof or by the four-state reset run (doc/plan.rst, Mutants).
- The top's hold margin at sign-off is 2.8 ps, its VSS drop leaves 0.14% of its share, and the
  VSS rail reads about 1.2 mV above VDD at the same engines for a cause we have not traced
  (runs/top_grid_checker.rst).
- The two synchronizers that carry each domain's reset into the other cannot be set or read in
  test, and no reset run has been made on the netlists.
- Flat timing reads the flow's one extraction for both corners.
- The kit has no LVS deck or antenna rules; sign-off's DRC ran on 331 of the top's 1,653 windows.
- The design review's state is in doc/design_review.rst.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's tests; the testbench at both levels through `signoff run ... --only
lock,design,bench`, under the four-state simulator and with the grant check bound into every
engine; the mutants and coverage at both levels; synthesis and the equivalence of both netlists
and of the placed engine with the RTL; the engine's layout through global placement with the flow
gates and the floorplan and scan check; the top placed on the engine's early views with the same
gates; the SLVT share; `signoff run --early` at both levels; and the scan flush through every
chain and the four-state reset runs, each with its bad inputs. The parts run side by side in five
lanes with their thread counts pinned (`mk/ci.mk`), and each leaves its log and verdict in
`build/ci/`. The last run on a clean checkout, of commit 16392de through `.ci/run` with an
empty HOME, took 20 minutes (1,220 s), with all 24 parts passed; the top's mutants (1,219 s) set the wall
time.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off at both
levels with the release bars and then the project's own checks (flat timing, engine utilization,
SLVT share, top outline, IR at 1.25 times peak). The engine's sign-off runs beside the top's
layout. It runs outside continuous integration; on a clean checkout of dd6d310 it took 79 minutes
on 15 cores, shared with other runs for part of the time.
`make handoff` then collects the views for chip integration, and `make ir-maps` draws the drop
maps from the sign-off runs.

| target | what it does |
|---|---|
| `make route-engine`, `make views-engine` | the engine from synthesis to GDS, and its LEF and one timing view a corner |
| `make route-top` | the top from synthesis to GDS, on the routed engine's views |
| `make signoff-engine`, `make signoff-top` | the whole sign-off of one level |
| `make flat-timing` | setup at SS and hold at FF across both levels, in both modes |
| `make ir-maps` | the drop maps of both rails at both levels at 1.25 times peak, from the sign-off runs (doc/images) |
| `make mutant-proofs` | equivalence proofs of the mutants that only the register-file wrappers hold |
| `make handoff`, `make handoff-timing` | the views of both levels for chip integration in `build/handoff`, from the databases of the last sign-off runs, and their timing from that folder alone against the sign-off figures (runs/handoff.rst) |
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
| `scripts/` | the floorplan and scan check, flat timing, the SLVT count, the IR budget and maps, the bump currents and grid estimate, chain tracing, the hand-off |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the design descriptions; a pending list stands in `signoff/` only while an item is open |
| `runs/` | the table of runs, the records of the runs that decided something, `signoff.csv` |
| `tools/` | everything specific to the installed tools |
