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

## Status

The design is **not signed off**. Both levels have been taken from RTL to GDS and through the
whole sign-off. The engine gives SIGNOFF PASS. The top misses two limits: hold by 1.0 ps at one
scan input at FF, and the VSS drop at peak, 1.70% against its share of 1.4%. Both stand in
signoff/pending with their figures, and a hold ECO and a heavier M9 grid are the next work.

The RTL is frozen at commit 7101f1f (doc/plan.rst, RTL freeze). After it, an RTL change needs a
reason from a report, a review or a failing test, recorded in runs/. The outline at the freeze is
135.648 x 120.420 um for the engine (16,334.7 um2) and 560.736 x 281.340 um for the die
(157,757.5 um2, 1.993:1).

Figures of the engine come from the whole sign-off run of the layout of commit 0f76b3e with the
RTL of 7101f1f and the bench of acf5bae (`signoff run signoff/ldpc_engine.toml`, SIGNOFF PASS).
Figures of the top come from the whole sign-off run of the layout of commit 6f71336 on the views
of that engine (`signoff run signoff/ancud_ldpc.toml`, 27 checks passed, slack and ir failed),
and flat timing from `make flat-timing` on the same two layouts.

| target (specification) | bound | measured | run |
|---|---|---|---|
| sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | `make signoff-engine` (acf5bae) |
| sign-off, top | SIGNOFF PASS | not signed off: 27 checks passed, slack and ir failed (signoff/pending) | `make signoff-top` (6f71336) |
| setup at SS, engine (func, extracted, 5% OCV, 30 ps) | slack >= 0 | +55.3 ps | sign-off `slack` |
| hold at FF, engine (8 ps) | slack >= 0 | +6.8 ps | sign-off `slack` |
| setup and hold, top (views of the routed engine) | slack >= 0 | setup +12.6 ps (func SS), hold -1.0 ps (FF, one scan input) | sign-off `slack` |
| flat timing across both levels | slack >= 0 | setup +16.7 ps (SS), hold -0.028 ps (FF, the same scan input) | `make flat-timing` |
| clock-pin slew at TT | <= 60 ps | engine 24.8 ps; top 47.9 ps | sign-off `clocks` |
| static IR drop at peak, engine share | <= 1.0% | 0.45% (VSS 3.17 mV at 0.7 V) | sign-off `ir` |
| static IR drop at peak, top share | <= 1.4% | VDD 1.24%, VSS 1.70% (11.9 mV at 0.7 V) | sign-off `ir` |
| static IR drop at 1.25 x peak, both levels | <= 3% | VDD 1.95%, VSS 2.69% in all; the top's own share fails on VSS (2.12% against 1.75%) | `make ir-budget` |
| power at peak, engine | about 35 mW | 32.9 mW (19.55 mW register files) | sign-off `power` |
| DRC and LVS, both levels | clean | 0 violations at both levels; LVS traced to the cells' pins, the kit has no device deck | sign-off `drc`, `lvs` |
| power at peak, top | | 268.1 mW, each engine at 32.9 mW | sign-off `power` |
| testbench, twelve runs, both levels | all pass | pass, also four-state and on netlists from random state | sign-off `bench`, `gatesim`; `make bench-4state` |
| coverage of lines / branches | 90% | engine 99.94% / 99.92%; top 99.96% / 99.94% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | engine 96.7% / 80%; top 90% / 90% | sign-off `mutants` |
| equivalence, netlists against RTL | proved | both levels, synthesized and routed | sign-off `equiv`, `rtl`; `make equiv` |
| iteration, 1,944 bits, rate 1/2 | <= 235 cycles | 215 | bench `test=workload` |
| iteration, 1,944 bits, rate 5/6 | <= 130 cycles | 123 | bench `test=r56` |
| load and drain a codeword | <= 60 cycles | 0 | bench `test=workload`, `test=r56` |
| uplink case, rate 5/6, eight iterations | about 7.1 M codewords/s | 7.35 M (1,089 cycles a codeword, eight engines) | bench `test=r56` |
| cells in all | about 223,000 | 255,759 (8 x 30,052 + 15,343, synthesis) | `make synth`, runs/engine_count.rst |
| register files | 176 | 176 | synthesis |
| engine utilization | 47% | 47.0% placed (135.648 x 120.420 um) | `make engine-utilization` |
| die | near 2:1 | 560.736 x 281.340 um, 1.993:1 | `make top-outline` |
| plain channels | <= 12 um | 6.05 um | `make top-outline` |
| SLVT share, each level | <= 32% | engine 0.1%, top 3.2% | `make vt-share-final` |
| scan chains flushed | every chain | engine 4 chains, top 38 chains (32 through the engines) | `make scan-flush` |
| no control output unknown after reset | none | none, with every gate enable low at the start | `make reset-4state` |

Open items are listed in signoff/pending with their figures, and the design review's state is in
doc/design_review.rst. The register files are not clocked ahead of the registers as the plan
intended (runs/engine_macro_clock.rst), so hold repair inserts about 6,250 buffers in the engine.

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
`build/ci/`. The last run on a clean checkout, of commit 14c744b, took 22 minutes (1,343 s) with
other runs sharing the machine.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the whole sign-off at both
levels and then the project's own checks (flat timing, engine utilization, SLVT share, top
outline, IR at 1.25 times peak). It runs outside continuous integration and takes about two
hours.

| target | what it does |
|---|---|
| `make route-engine`, `make views-engine` | the engine from synthesis to GDS, and its LEF and one timing view a corner |
| `make route-top` | the top from synthesis to GDS, on the routed engine's views |
| `make signoff-engine`, `make signoff-top` | the whole sign-off of one level |
| `make flat-timing` | setup at SS and hold at FF across both levels, in both modes |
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
| `tests/cases/` | vector sets generated by `model/vectors.py`, and the reset faults of `make reset-4state` |
| `constraints/` | one SDC a level, with the `func`, `shift` and layout modes |
| `flow/` | the layout stages of both levels and their settings |
| `mk/` | make rules of the top's layout, the own checks, the verification runs and coverage |
| `scripts/` | the floorplan and scan check, flat timing, the SLVT count, the IR budget, chain tracing |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits, the pending list and the design descriptions |
| `runs/` | the table of runs, the records of the runs that decided something, `signoff.csv` |
| `tools/` | everything specific to the installed tools |
