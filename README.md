# ancud-ldpc

ancud-ldpc is the uplink LDPC decoder array of a Wi-Fi 7 access-point baseband. It decodes the
twelve QC-LDPC codes of IEEE Std 802.11 (648, 1,296 and 1,944-bit codewords at rates 1/2 to 5/6)
with layered offset min-sum, in eight identical engines under one top, and releases each user's
codewords in dispatch order. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV) with a grid fed from a bump array. The design has two levels: the engine
partition `ldpc_engine` (22 register files) and the top `ancud_ldpc`.

![Top placed with eight engines and the spine between the rows](doc/images/ancud_ldpc_placed.png)

The picture is the placed top with eight engines, drawn by `flow/top/12_image.tcl` (engines dark
grey, the top's units in colour along the spine).

## Status

The design is **not signed off**. Both levels have been taken through synthesis and global
placement with placed timing met at SS, the top with seven engines, and the engine has had a
first pass through clock tree, routing and GDS. The array now has eight engines. The top's
placement at that count, its tree and routing and the whole sign-off run at both levels are the
next work. The figures below come from commit 1c2194c, the seven-engine top, unless a row says
otherwise.

| target (specification) | bound | measured | run |
|---|---|---|---|
| clk_core at SS, engine, placed (ideal clocks, OCV, 30 ps) | slack >= 0 | +18.3 ps, TNS 0 | `make place-engine`, runs/engine_placed_timing.rst (505cfc5) |
| clk_core at SS, top, placed | slack >= 0 | +100.1 ps, TNS 0 (seven engines) | `make place-top`, runs/top_placed_timing.rst |
| engine routed, sign-off slack (setup and hold, both modes, SS, TT, FF) | slack >= 0 | pass: setup +94.8 ps, hold +2.3 ps | `signoff run ... --only slack,electrical`, runs/engine_first_route.rst (d265cf5) |
| engine routed, slew, capacitance, fanout | within limits | 14 pins over the 320 ps slew limit at SS | same run; signoff/pending |
| sign-off at both levels (all checks) | SIGNOFF PASS | not run | open |
| testbench, eleven runs, both levels | all pass | pass, 27.4 s together in Verilator; also four-state; top again with eight engines | `make bench`, `make bench-4state` (d04a59f); `signoff run signoff/ancud_ldpc.toml --only lock,design,bench` (233dd3a) |
| mutants caught, all / control | 85% / 70% | top 28 of 30 / 18 of 20; engine 29 of 30 / 15 of 20 | `make mutants` (d04a59f) |
| coverage of lines / branches | 90% | 99.96% / 99.81% | `signoff run signoff/ancud_ldpc.toml --only coverage` (d04a59f) |
| equivalence, netlists against RTL | proved | engine and top synthesized netlists, and the placed engine | `make equiv`, `make equiv-placed` |
| iteration, 1,944 bits, rate 1/2 | <= 235 cycles | 215 | bench `test=workload` |
| iteration, 1,944 bits, rate 5/6 | <= 130 cycles | 123 | bench `test=r56` |
| load and drain a codeword | <= 60 cycles | 0 (steady cost equals the model's engine time) | bench `test=workload`, `test=r56` |
| uplink case, rate 5/6, eight iterations | about 7.1 M codewords/s | 7.35 M with eight engines (1,089 cycles a codeword) | bench `test=r56`, `signoff run signoff/ancud_ldpc.toml --only lock,design,bench` (233dd3a) |
| cells in all | about 223,000 | 255,759 (8 x 30,052 + 15,343, synthesis), 14.7% above the estimate | `make synth` (e8571bb), runs/engine_count.rst |
| register files | 176 | 176 (8 x 22) | `make synth` (e8571bb), eight engines in the top netlist |
| engine utilization | 47% | 47.0% (135.6 x 120.4 um) | `make check-floorplan` |
| die | near 2:1 | 560.7 x 281.3 um, 1.993:1 | `make check-floorplan-top` (seven engines, same die at eight) |
| plain channels | <= 12 um | 6.05 um | `make check-floorplan-top` (seven engines) |
| SLVT share, each level | <= 32% | 0% (LVT only) | `make vt-share` |
| static IR drop at 1.25 x peak | <= 3% | not measured | open |
| hold at FF, 8 ps uncertainty | slack >= 0 | engine +2.3 ps routed; top not measured | runs/engine_first_route.rst |

The array has eight engines (doc/plan.rst, Levels and sizing). The plan's earlier rule, the
count from 6 to 8 whose total comes nearest 223,000 cells, gave seven at 30,052 cells an engine.
Seven engines carried 6.43 M codewords/s in the uplink case, 9.7% short, and the die is sized for
eight in any case (doc/design_review.rst, R1, and runs/engine_count.rst). Eight engines put the
cell total 14.7% above the specification's estimate.

What is closed and what is open is tracked in doc/design_review.rst, runs/runs.rst and
signoff/pending.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the model's tests, the testbench at both levels (`signoff run signoff/NAME.toml --only
lock,design,bench`) and under the four-state simulator, the mutants at both levels, synthesis and the equivalence check of both netlists against the RTL, the
engine's and the top's layout through global placement with the flow gates (unconstrained
endpoints, unmatched constraints, illegal macros, open supplies), the floorplan and scan check,
the SLVT share, and `signoff run --early` at both levels.

Other targets:

| target | what it does |
|---|---|
| `make vectors` | regenerates `rtl/eng_tables.sv` and `tests/cases/` from the model |
| `make synth`, `make synth-units` | flat netlists of both levels, and cell counts by unit |
| `make place` | both levels through global placement, each stage rerun only when its inputs' content changes |
| `make model` | the Murphi models of the release protocol and the tracker pipeline (outside continuous integration) |

## What the project needs

- The `signoff` command, which is the project's sign-off.
- The installed synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each one runs.
- OpenROAD (pictures and the floorplan check), Verilator (used by `signoff` for the testbench),
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Tcl, and Python 3 with NumPy and
  pytest. `make model` installs Debian's `rumur`.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), the design-review record |
| `model/` | the bit- and cycle-exact Python model, its tests, the table and vector generators, the Murphi models |
| `rtl/` | the SystemVerilog of both levels (`rtl/eng_tables.sv` is generated by `model/tables.py`) |
| `tb/` | the top-level testbench and the register-file simulation models |
| `tests/cases/` | vector sets generated by `model/vectors.py` |
| `constraints/` | one SDC a level, with the `func`, `shift` and layout modes |
| `flow/` | the layout stages of both levels and their settings |
| `scripts/` | the floorplan and scan check, the SLVT count, the register-file view stripper |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the design descriptions |
| `runs/` | the table of runs and the records of the runs that decided something |
| `tools/` | everything specific to the installed tools |
