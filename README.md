# ancud-ldpc

ancud-ldpc is the uplink LDPC decoder array of a Wi-Fi 7 access-point baseband. It decodes the
twelve QC-LDPC codes of IEEE Std 802.11 (648, 1,296 and 1,944-bit codewords at rates 1/2 to 5/6)
with layered offset min-sum, in eight identical engines under one top, and releases each user's
codewords in dispatch order. The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V,
100 C, 5% OCV) with a grid fed from a bump array. The design has two levels: the engine
partition `ldpc_engine` (22 register files) and the top `ancud_ldpc`. From release 1.4 a second
product of the same design, the six-engine top `ancud_ldpc6` for the three-stream access point,
takes the released engine from its hand-off views. Release 1.4.1 mends two faults of the top's RTL
(the drop count after an invalid codeword, and the configuration landing early in a register-port
reset) and lays both tops out anew on the released engine. Release 1.5, in progress, adds a 1.1 GHz
speed grade of the eight-engine product (`ldpc_engine_g11`, `ancud_ldpc_g11`).

![Routed top of release 1.4.1: eight engines in two rows, the spine between them](doc/images/ancud_ldpc_fix_routed.png)

The picture is the routed top of release 1.4.1, drawn by `flow/top/12_image.tcl` from its routed
layout (`make image-top-fix`, DEF 321ef06d): engines dark grey, the top's units in colour along the
spine, ingress at the west end. The routed engine is in `doc/images/ldpc_engine_routed.png`
(`make image-engine`). The released top of 1.2 is in `doc/images/ancud_ldpc_routed.png`, and the
top of release 1.3, that layout with four spares wired in on M1 to M4, close up in
`doc/images/ancud_ldpc_eco.png`.

![Routed six-engine derivative: three columns of two engines, the spine between the rows](doc/images/ancud_ldpc6_routed.png)

The six-engine derivative of release 1.4.1 (`make image-derivative`, DEF d8f94c9d): ingress fenced
at the west end of the spine, the egress output stage, register port and status block at the east
end, the dispatcher and release tracker near the centre.

![Routed top of the 1.1 GHz grade, working layout: eight grade engines, the spine between them](doc/images/ancud_ldpc_g11_routed.png)

The working layout of the 1.1 GHz grade's top (`make image-grade-top`, DEF 6e4a84bb, not
released): the released floorplan, with the ingress at the west end of the spine.

## Releases

Releases are named by their commit. Each is the commit of one `make signoff` on a clean checkout
that gave `SIGNOFF PASS` at every level with the release bars and passed every own check. From
release 1.4.1 that run builds and signs off the engine, the eight-engine top of release 1.4.1 and
the six-engine derivative, both tops laid out anew from the mended RTL. The released top of 1.2
and its metal-only ECO of release 1.3, which the top of 1.4.1 supersedes, are no longer built by
it: their targets (`make route-top`, `make route-top-eco`, `make signoff-top-eco` and their own
checks) stay in the tree outside the release run and continuous integration, and ran last in the
release run of commit 950f5c7 (release 1.4).

| release | commit | run | what it brought |
|---|---|---|---|
| 1.4.1 | 11b37c9 | `make signoff` on a clean checkout with no swap, 109 minutes (runs/release_signoff.rst) | two faults of the top's RTL mended in both tops, the drop count after an invalid codeword and the configuration landing before F in a register-port reset, with both tops laid out anew (runs/top_fix.rst) |
| 1.4 | 950f5c7 | `make signoff` on a clean checkout with no swap, 121 minutes (runs/release_signoff.rst) | the six-engine derivative `ancud_ldpc6` for the three-stream uplink, built from the engine's hand-off views (runs/derivative.rst); the engine's hand-off made right after its sign-off; a release run with no hand setup |
| 1.3 | 89a5cd4 | `make signoff` on a clean checkout, 152 minutes (runs/release_signoff.rst) | the deadline strobe lowers the limit once per rising edge: a functional ECO of the top in metal only, on spares of release 1.2's base layers (runs/top_eco_strobe.rst); the hand-off top is this ECO'd top on the 1.2 base |
| 1.2 | 70acb73 | `make signoff` on a clean checkout, 73 minutes (runs/release_signoff.rst) | spare cells in the base layers of both levels, ready for metal-only ECOs (runs/spare_cells.rst, runs/spare_eco_trial.rst) |
| 1.1 | fc2eecf | `make signoff` on a clean checkout, 76 minutes (runs/release_signoff.rst) | hold cells recovered: 10,384 in the chip, against 59,581 (runs/hold_recovery.rst) |
| 1.0 | dd6d310 | `make signoff` on a clean checkout, 79 minutes (runs/release_signoff.rst) | both levels signed off |

## Release 1.4.1

Release 1.4.1 mends two faults of the top's RTL that were in every delivered top, the ECO'd top of
release 1.3 and the six-engine derivative of release 1.4 (runs/top_fix.rst):

- After a codeword with an invalid code, a run of beats without `llr_first` was not counted in
  `DROP_COUNT`, because the invalid codeword's beats were not counted to 24. They now are, so
  the beats after its 24th are a run of their own (interface specification, Ingress).
- A register-port reset alone toggled the configuration crossing, so the core took the reset
  values at about E4 instead of after F. The crossing's toggles and copy now keep their values
  through that reset, and the pending copy sends the reset values after F (interface
  specification, Register-port reset alone). Both resets together clear the toggles and load
  the reset values.

The frozen RTL and bench take the patches of `eco/` and then those of `fix/` (`make
fix-sources`): the mend, and two tests in the bench that fail on release 1.3's RTL and pass on the
mend (`make fix-bench-fault`). Both tops are laid out anew from the mended RTL by the released
flow, floorplan, pins, grid and bumps, on the released engine (DEF 952da7db): the eight-engine top
in `build/pd_fix` (`make route-top-fix`, DEF 321ef06d) and the derivative from the engine's
hand-off (DEF d8f94c9d). Every mask of both tops changes; the engine's do not. The hand-off top is
the top of 1.4.1.

`make signoff` on a clean checkout of commit 11b37c9, with no swap and nothing else running,
rebuilt the engine, both tops and the engine's hand-off, signed off the three levels with the
release bars and ran 32 own checks, all 43 steps passing, in 109 minutes:

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc-fix: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts' DEFs are those of the working runs, and the record check passed at each level
against `runs/signoff.csv`. A first run, of commit 04389d7, had passed the three sign-offs and
failed one own check on a path that only a clean checkout lacks (runs/release_signoff.rst). There is no `signoff/pending`. The schedule and each step's peak memory
are in runs/release_signoff.rst.

## Speed grade at 1.1 GHz (release 1.5, in progress)

Release 1.5 is to add a faster bin of the eight-engine product: `ldpc_engine_g11` and
`ancud_ldpc_g11`, release 1.3's function laid out anew at a `clk_core` period of 909 ps on the
released engine outline, die, pins and bumps, for access points that decode the four-stream
uplink at nine iterations. The 1.0 GHz product keeps its releases and rules, and its four layouts
rebuilt to their released DEFs after the change (engine 952da7db, top c688ba80, top of 1.3
bded5173, derivative 9b0a6865). The grade's sources are the frozen sources with the patches of
`eco/` and then those of `grade/` (`make grade-sources`): the cell names, two changes of the top's
port paths that change no cycle, and a bench case at an iteration limit of 9. Its period stands
only in its two configurations (`core_period_ps`), and every grade step reads it from there and
stops without it (`make grade-period-fault`). The record is runs/speed_grade.rst.

Release 1.5 is not declared: its `make signoff` has not been run, the grade's top does not yet
meet setup at its ingress pins, and its sources do not yet take the mend of release 1.4.1 (`fix/`),
which the grade must carry before its release. The release run of 1.4.1 leaves the grade out. The figures below come from the working runs of commit 406476f's
layouts (engine DEF of `make route-grade-engine`, top DEF 6e4a84bb), signed off as
runs/speed_grade.rst describes.

| speed grade | bound | measured (working runs) | run |
|---|---|---|---|
| sign-off, engine | SIGNOFF PASS with the release bars | SIGNOFF PASS, 29 checks passed, `clk_core` 0.909 ns in the report | `make signoff-grade-engine` |
| sign-off, top | SIGNOFF PASS with the release bars | FAIL: 27 checks passed; `slack` (ingress pins), `levels` (the engine's run older than the top's RTL), `record` (no rows then) | `make signoff-grade-top` |
| setup at SS / hold at FF, engine | >= +10 ps / >= +5 ps | +19.9 ps / +8.3 ps | sign-off `slack` |
| setup at SS / hold at FF, top | >= +10 ps / >= +5 ps | -31.1 ps (`llr_data` into the staging entries), +328.1 ps in shift / +7.3 ps | sign-off `slack` |
| flat timing, both levels | >= 0, both modes, column inputs included | setup -31.8 ps (func), +308.8 ps (shift); hold +8.8 ps; column inputs +11.0 ps | `make flat-timing-grade` |
| port registers near the mean / clock-pin slew at TT | <= 45 ps / <= 60 ps | engine 9.0 / 25.0 ps; top 34.3 / 46.8 ps | sign-off `clocks` |
| static drop at peak, shares | engine <= 1.0%, top <= 1.4% | engine 0.50%; top 1.01% and 0.97% (both rails), with M8 and M9 straps widened for the grade | sign-off `ir` |
| power at peak | stated | engine 36.16 mW; top 295.2 mW (8 x 36.16 mW and 5.9 mW) | sign-off `power` |
| SLVT share | <= 32% | engine 3.7%, top 5.5% | `make vt-share-grade` |
| hold cells | <= 2,500 a level | engine 1,291; top 3,393 (3,102 on the ingress pins) | `make hold-cell-classes-grade` |
| uplink, eight / nine iterations | >= 8.0 M / >= 7.1 M codewords/s | 8.08 M / 7.26 M (1,089 / 1,212 cycles a codeword) | bench (goals) |
| iteration / overhead | as released | 123 cycles at rate 5/6, 215 at rate 1/2, overhead 0 | bench (goals) |
| engine utilization on the fixed outline | stated | 47.6% placed, 50.2% routed | `make engine-utilization-grade` |
| spares | >= 1%; every cell within 30 um | engine 1.23%, top 3.29% (first layouts); top reach 24.85 um | `make spare-cells-grade`, `make spare-reach-grade` |
| scan, reset, nine iterations on the routed netlists | every chain flushed; no control output unknown; >= 7.1 M | 38 chains, 63,586 flops, longest 1,783; three reset orders pass; 7.26 M | `make scan-flush-grade`, `make grade-reset-4state-netlist`, `make grade-bench9-netlist` |
| top sign-off alone, memory | machine under 90% at every sample | 99.9% at 8 cores (50.64 of 50.68 GB) | peak-memory recorder |

## Release 1.4

Release 1.4 adds a second product of the same design: `ancud_ldpc6`, release 1.3's function with
six engines, for the three-stream access point (5.34 M codewords/s at rate 5/6 and eight
iterations; six engines give 5.51 M at the bench's 1,089 cycles a codeword). The frozen sources
take the patches of `eco/` and then `derivative/engines6.patch`, which sets `ENGINES` to 6 and
names the top `ancud_ldpc6`, so that both tops can stand in one library (`make
derivative-sources`). No RTL fix was needed at six engines; the dispatcher's reads that synthesis
flags at six entries are proved in range (`make derivative-range-proof`). The eight-engine top
keeps every target and its releases.

The top's flow takes the engine count and the column count as settings (`TOP_ENGINES`,
`TOP_COLUMNS`, `TOP_DESIGN`), and `make route-derivative` lays out the derivative in `build/pd6`
from the engine's hand-off alone: `make handoff-engine` writes the engine's views right after
its sign-off, and two views that the derivative needed were added to that hand-off (the engine's
sign-off report and its mean clock arrival). After the change the eight-engine top and the ECO'd
top rebuild to the DEFs of releases 1.2 and 1.3. The engine is the released one: its routed DEF
equals release 1.2's and its GDS equals the released one by content (`make engine-released`).

| derivative | figure |
|---|---|
| outline | 419.040 x 281.340 um, 1.489:1 (six engines in three columns of two, 6.048 um channels, 40.5 um spine); 117,892.7 um2 against the goal of 117,893 |
| spine | ingress fenced at the west end; egress output stage, register port and status block fenced at the east end; dispatcher and release tracker near the centre, where their wires to the six engines are shortest |
| bumps | 50 um pitch, nine columns centred on the die (from 9.5 um), six rows from 25 um, 27 VDD and 27 VSS alternating; eight columns from 34.5 um read 9.92 mV of VSS drop at engine 1, over the share |
| scan | 29 chains flushed on the routed netlist: 24 through the engines (1,782 or 1,783 flops), 5 of the top's own (101 on `clk_cfg`, 1,447 or 1,448 on `clk_core`), the longest 1,783; chains 24 to 31 and 37 to 39 tied off |
| spares | 1,118 free in 43 clusters, 2.88% of the cell area, every cell within 23.7 um of a cluster |

`make signoff` on a clean checkout of commit 950f5c7, on a machine with no swap, rebuilt the
engine, the released top and the ECO'd top to DEFs byte-identical to releases 1.2 and 1.3 (engine
952da7db, top c688ba80, top of 1.3 bded5173) and the derivative to the DEF of its working run
(9b0a6865). It ran the three whole sign-offs with the release bars and 38 own checks, all 47 steps
passing, in 121 minutes:

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc-eco: 31 passed; not applicable: antenna, rebuilt, faults

The released top of 1.2 had no sign-off run of its own: its rebuilt DEF is byte-identical to
release 1.2's (`make top-released-def`), and its figures below come from release 1.3's run.
There is no `signoff/pending`. The record check passed in all three runs, and `make
signoff-figures` in the release checkout wrote `runs/signoff.csv` equal to the committed file.
The schedule, each step's peak memory and the hand-off are in runs/release_signoff.rst.

## Release 1.3

Release 1.3 changes one rule of the interface (doc/interface.rst, Deadline strobe and iteration
limit): the live limit is lowered once per rising edge of `dl_strobe`, where release 1.2 lowered
it at every edge with the strobe high. The RTL, testbench, vector sets and layout scripts of
release 1.2 stay frozen, so `make` rebuilds the released databases. The change is a set of patches
in `eco/` that `make eco-sources` applies to a copy: the RTL (one register behind the strobe port
register and one term in the limit's enable), the bench with ten directed cases of the new rule,
the four-state reset test, and six mutants of the new terms. The layout change is a scripted stage
on the routed top (`make route-top-eco`, doc/plan.rst, Release 1.3 ECO): the patch is derived from
the netlist synthesized from the patched copy against the released netlist, mapped onto four spares
of the budget unit's cluster, and routed under M5.

| ECO of release 1.3 | figure |
|---|---|
| patch | new register `u_budget.strobe_previous`, D = NOR2 of the strobe and reset registers' QN; the limit's enable takes NAND2(INV(strobe), QN of the new register) in place of the strobe |
| spares used (cluster `spare_c03`) | `spare_c03_flop2` (the register), `spare_c03_nor1`, `spare_c03_inv0`, `spare_c03_nand0`; 1,530 of the top's 1,534 spares stay free |
| clock, scan | the leaf `clknet_leaf_72_clk_core` that clocks the strobe port register; scan enable from the nearest `scan_en` leaf; chain 34, between `u_reset.budget_rst_n` and `u_cdc.snapshot_ack` |
| sign-off `frozen` against the released DEF | cells added, removed, moved, resized: 0; nets rerouted 14 (10 rewired, 4 neighbours moved by the router) |
| masks changed | M1, V1, M2, V2, M3, V3, M4; nothing from V4 up (`make eco-compare`) |
| touched paths, flow timing | strobe to limit: setup +713.5 to +677.4 ps at SS, hold +46.9 to +62.5 ps at FF; new register D +819.0 / +35.7 ps, SI hold +21.3 ps; neighbour SI hold +21.2 to +16.7 ps |

`make signoff` on a clean checkout of commit 89a5cd4 rebuilt the engine and the released top to
GDS (routed DEFs byte-identical to release 1.2's), made the ECO on that top (DEF identical to the
working run's), ran the three whole sign-offs with the release bars and then the own checks, in
152 minutes. Its verdict lines were:

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc-eco: 31 passed; not applicable: antenna, rebuilt, faults

There is no `signoff/pending`. The hand-off top is the ECO'd top of release 1.3 on the base layers
of release 1.2 (`make handoff`, with its ECO change list). The close-up `doc/images/ancud_ldpc_eco.png`
(`make image-top-eco`) shows the used spares in red and the ECO's wiring by layer. Every figure
below comes from that run of commit 89a5cd4 (logs in `build/checks/` and `build/signoff/` of the
run) unless its row names another run.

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
lists each level's spares with their locations (`make handoff`). The engine's and the released
top's figures of release 1.3's run equal those of release 1.2's.

## Targets and results

From the release 1.4.1 run of commit 11b37c9 for the engine, the top and the derivative. "Top" is
the eight-engine top of release 1.4.1 and "derivative" the six-engine top `ancud_ldpc6`, both of
which the hand-off delivers. The bars marked 1.2 are those that release 1.2 set for itself on top
of the specification's, and the derivative's bars are those of release 1.4. The released top of
1.2 and the ECO'd top of 1.3 are recorded in the sections of their releases.

| target (specification) | bound | measured | run |
|---|---|---|---|
| sign-off, engine | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, release bars | `make signoff-engine` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, release bars | `make signoff-top-fix` |
| sign-off, derivative | SIGNOFF PASS with the release bars, the engine's `levels` included | SIGNOFF PASS, 30 checks passed, release bars; `levels` read the engine's run from its hand-off | `make signoff-derivative` |
| the mend's cases, before and after | fail on release 1.3's RTL, pass on the mend | `drop_runs` fails 5 cases and `cfg_reset_limit` 3 on release 1.3's RTL; both pass in sign-off's bench at both tops; the register-port reset across the end of a core reset passes (12 rounds) | `make fix-bench-fault`, sign-off `bench`, `make fix-cfg-after-core-reset` |
| mutants of the mend and of release 1.3's terms | every one caught | 12 of 12 (6 of the mend, 6 of the strobe's edge) | `make fix-mutants` |
| setup at SS, engine (func, extracted, 5% OCV, 30 ps) | slack >= 0; 1.2: >= +50 ps | +95.2 ps | sign-off `slack` |
| hold at FF, engine (8 ps) | slack >= 0; 1.2: >= +5 ps | +6.4 ps | sign-off `slack` |
| setup at SS, top (views of the routed engine) | slack >= 0; 1.2: >= +10 ps | +10.1 ps (func), +432.9 ps (shift) | sign-off `slack` |
| hold at FF, top | slack >= 0; 1.2: >= +5 ps | +7.9 ps (func and shift) | sign-off `slack` |
| setup at SS / hold at FF, derivative | >= +10 ps / >= +5 ps, both modes | +36.5 ps (func), +509.1 ps (shift) / +8.4 ps (func), +5.7 ps (shift) | sign-off `slack` |
| flat timing across both levels, both modes | slack >= 0 | top: setup +10.15 ps (SS), hold +8.60 ps (FF); derivative: setup +35.31 ps, hold +6.49 ps | `make flat-timing-fix`, `make flat-timing-derivative` |
| hold of the engines' column inputs, flat | slack >= 0 | top +11.64 ps (FF) through 3,376 `ld_` and `ctl_` inputs; derivative +10.66 ps through 2,532 | `make flat-timing-fix`, `make flat-timing-derivative` |
| clock-pin slew at TT | <= 60 ps | engine 23.4 ps; top 52.3 ps; derivative 54.0 ps | sign-off `clocks` |
| port registers near the mean clock arrival | <= 50 ps (5% of the period) | engine 8.6 ps; top 13.7 ps; derivative 16.5 ps | sign-off `clocks` |
| static IR drop at peak, engine share | <= 1.0% | VDD 0.30% (2.11 mV), VSS 0.47% (3.26 mV) at 0.7 V | sign-off `ir` |
| static IR drop at peak, top share | <= 1.4% | top VDD 1.06% (7.40 mV), VSS 1.26% (8.79 mV); derivative VDD 0.90% (6.29 mV), VSS 1.10% (7.67 mV) at 0.7 V | sign-off `ir` |
| static IR drop at 1.25 x peak, both levels | <= 3% a rail | top VDD 1.70%, VSS 2.15% at the worst engine; derivative VDD 1.50%, VSS 1.95% | `make ir-budget-fix`, `make ir-budget-derivative` |
| power at peak, engine | about 35 mW; 1.2: <= 32.85 mW and the spares' leakage | 32.71 mW (19.55 mW register files) | sign-off `power` |
| power at peak, top | 1.2: <= 267.7 mW and the spares' leakage | 266.65 mW, each engine at 32.71 mW; derivative 200.28 mW (six engines 196.24 mW, 4.04 mW of its own) | sign-off `power` |
| hold cells, engine / top / chip (spares aside) | 1.2: <= 2,500 / 2,500 | 1,034 (68.6 um2) / 1,387 (118.7 um2) / 9,659; derivative 1,604 / 7,808 in the chip of six | `make hold-cells-fix`, `make hold-cells-derivative` |
| DRC and LVS, every level | clean | 0 violations; LVS traced to the cells' pins, the kit has no device deck | sign-off `drc`, `lvs` |
| testbench, every level | all runs pass | 12 runs pass at each level, also on netlists from random state (`gatesim`, 24 of 24) | sign-off `bench`, `gatesim` |
| coverage of lines / branches | 90% | engine 99.94% / 99.92%; top 99.78% / 99.87%; derivative 99.78% / 99.87% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | engine 96.7% / 80%; top 90% / 95%; derivative 90% / 95% | sign-off `mutants` |
| equivalence, netlists against RTL | proved | every level, synthesized and routed, against the patched RTL | sign-off `equiv`, `rtl` |
| iteration, 1,944 bits, rate 1/2 | <= 235 cycles | 215 | bench `test=workload` (goal) |
| iteration, 1,944 bits, rate 5/6 | <= 130 cycles | 123 | bench `test=r56` (goal) |
| load and drain a codeword | <= 60 cycles | 0 | bench (goal) |
| uplink case, rate 5/6, eight iterations | >= 7.1 M codewords/s; derivative >= 5.34 M | 7.35 M (1,089 cycles a codeword, eight engines); derivative 5.51 M | bench `test=r56` (goal) |
| die area at the freeze | 157,400 to 157,758 um2; derivative <= 117,893 um2 | 157,757.5 um2 (560.736 x 281.340 um); derivative 117,892.7 um2 (419.040 x 281.340 um) | sign-off `goals` |
| engine area at the freeze | 16,300 to 16,335 um2 | 16,334.7 um2 (135.648 x 120.420 um) | sign-off `goals` |
| engine as released | DEF of release 1.2, GDS equal by content | DEF 952da7db; GDS content hash e4bdb236 | `make engine-released` |
| engine utilization, spares counted | 47% +- 1.5 | 47.6% placed, 49.8% routed | `make engine-utilization` |
| die aspect, plain channels | near 2:1; derivative 1.45 to 1.55:1; <= 12 um | 1.993:1; derivative 1.489:1; 6.05 um | `make top-outline-fix`, `make top-outline-derivative` |
| cells in all | about 223,000 | 255,560 over all levels as the top's run counts them; the engine's netlist 30,030 cells, the top's own 15,377 | sign-off `size` of the top |
| register files | 176 | 176 | synthesis |
| SLVT share, each level | <= 32% | engine 0.1%, top 4.2%, derivative 3.1% | `make vt-share-fix`, `make vt-share-derivative` |
| spares | >= 1% of the cell area; every cell within 30 um of free spares | engine 1.24%, 24.4 um; top 3.43%, 24.6 um; derivative 3.00%, 23.2 um | `make spare-cells-fix`, `make spare-reach-fix`, the derivative's |
| scan chains flushed, routed netlists | every chain | engine 4 chains of 1,782 and 1,783 flops; top 38 chains (63,587 flops, 32 through the engines); derivative 29 chains (48,672 flops) | `make scan-flush-fix`, `make scan-flush-derivative` |
| no control output unknown after reset | none | none, on the patched RTL and the routed netlists of both tops, three reset orders | `make fix-reset-4state`, `make fix-reset-4state-netlist`, `make derivative-reset-4state`, `make derivative-reset-4state-netlist` |
| release run without hand setup | no swap; no top sign-off beside another or beside a top layout; machine under SIGNOFF_MEMORY_LIMIT (98%) | passed with no swap; top sign-offs one at a time; the top's sign-off at 4 cores peaked at 40.8 GB over its processes (machine 42.3 GB, 83.5%), the derivative's at 8 cores 35.9 GB (73.7%) | `make signoff` (build/checks/signoff_schedule.txt) |
| hand-off views equal to the signed-off ones | every figure | 69 files in `build/handoff` of the release 1.4.1 checkout (engine, top of 1.4.1, derivative); the 12 setup and hold figures of each of the three, read back from that folder alone, equal to sign-off's to the 0.001 ps printed (top +10.100 / +7.898 ps, derivative hold +5.729 ps); `handoff-timing` run with the check restricted to the handed-off levels (commit after 11b37c9) | `make handoff-engine`, `make handoff`, `make handoff-timing` |

Release 1.1 (fc2eecf) and 1.0 (dd6d310) are recorded in runs/release_signoff.rst.

## Open items

- The top of release 1.4.1 meets setup at SS with 0.1 ps over release 1.2's bar of +10 ps
  (+10.1 ps, an ingress data pin into a staging entry, the class that binds every layout of the
  top); the first layout of the mend read +17.2 ps. Its hold cells on the ingress pins (1,193)
  set that margin.
- The speed grade's sources take the patches of `eco/` and `grade/` only, so the grade does not
  yet carry release 1.4.1's mend; its bench and working layouts are those of release 1.3's
  function.
- The release run holds the machine under 98% of its memory, not under the speed grade's 90%:
  the eight-engine top's sign-off at 4 cores took it to 94.4% in a working run with simulations
  beside it, and to 89.3% and 83.5% alone in the two release runs, in its first minutes where sign-off's layout,
  netlist and equivalence checks run side by side; the project sets only the command's core
  count (runs/top_fix.rst).
- A register-port reset whose E1 falls in the two `clk_cfg` edges after a core reset's F, while
  the `clk_cfg` side still sees the core in reset, lands the reset values in the core as the
  first configuration after the core reset; the interface specification leaves either value
  open there (Where requests meet). The bench holds the cases at 14 ns, and `make
  fix-cfg-after-core-reset` sweeps 0 to 16 ns and 40 ns outside sign-off's bench runs.
- The speed grade's top misses setup at SS on its ingress pins by 31.1 ps in sign-off (the bar is
  +10 ps) and carries 3,393 hold cells, 3,102 of them on those pins (the bar is 2,500). Each pin's
  hold cells ahead of the fork serve three staging entries with different clock arrivals and
  branches, and each entry's setup pays for what its neighbours need. The levers tried and their
  figures are in runs/speed_grade.rst (Top); a port register on each data pin removes the fork but
  did not route in four layouts. Release 1.5 waits for this.
- The grade top's sign-off at 8 cores took the machine to 99.9% of its memory, against the grade's
  target of 90%; its run at 4 cores is not yet measured. Its mutant step alone
  at 4 cores took the machine to 71.5% (36.2 GB), still with its two processes of about 16 GB side
  by side, which the project cannot lower.
- The grade engine's sign-off run reads the top's RTL through its bench, so every change of the
  top's RTL makes it stale and stops its hand-off until it runs again.
- The derivative's flat timing reads the engine's sign-off SPEF from the hand-off beside the
  derivative's flow SPEF, where the eight-engine top's reads the engine's flow SPEF. The worst
  hold, inside an engine, reads +6.5 ps with the first and +8.6 ps with the second, so the two
  tops' flat figures are not alike. The engine's hand-off ties its database, flow extraction and
  views to the signed-off DEF, but compares the extraction by each net's total capacitance only,
  and its clock table comes from the engine's flow extraction, as the eight-engine top's does.
- The four-state reset runs on routed netlists start the clock gates closed only where they are
  ICGx1; the router resized 22 of the derivative's gates and 52 of the engine's 96, which run from
  the kit's models (release 1.3's netlist run has the same gap).
- The dispatcher's reads are proved in range only from the first reset on; before it, or after a
  scan shift, the derivative's netlist may read any value there.
- Hold repair still adds 1,034 cells to the engine and 1,387 to the top of release 1.4.1. The
  top's largest class is its ingress pins (1,193 cells), whose external minimum delay stays 0 ps
  as the requirements have it; one buffer per pin ahead of the fork to the three entries
  overflowed the global route.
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
  and then as design logic (runs/spare_use.rst). The trial ECOs of release 1.2 were judged by
  `frozen`, `slack` and `routing` only, and the top's trial, redone on the rebuilt top, read setup
  -0.7 ps at SS in the flow's own extraction (sign-off's `slack` read +18.7 ps on the ECO of
  release 1.3); the trials are not part of any release.
- The ECO stage of release 1.3, outside the release run from release 1.4.1, holds the changed
  nets to M2 to M4 with the router's own net settings, because the detailed router's layer limit
  cannot be set to M4 on this top (runs/top_eco_strobe.rst). It
  has no way to add a branch to a net already wired on M5 or above: it takes the nearest clock or
  scan-enable leaf wired under M5 and stops if there is none. Its own proof (Yosys) covers the
  next states of the budget unit's registers; sign-off's `equiv` covers the whole top.
- Two of the six mutants of the ECO's terms (the new register's reset value) cannot show at the
  ports, since the strobe port register is also 0 when the reset ends; only the four-state reset
  run's register check catches them. The top of release 1.4.1's sign-off mutants, drawn anew over
  the patched RTL, caught 90% (control 95%), against 93.3% (90%) on the released top of 1.2.
- The four-state reset run on the top netlists checks the engines' control inputs only where both
  resets come together, and on the gates the configuration handshake stays unknown after a reset
  of one domain alone (on release 1.2's netlist too); real hardware is expected to resolve it, but
  that is not proved.
- The top carries 3.43% of its cell area in spares, more than the 1% asked for, because the tap
  cells in the channels between the engines count among the cells that must lie within 30 um of
  a cluster.
- Five mutants stay misses (engine 30 and 93, top 26, 91 and 104) and four more are answered
  outside the sign-off bench, by proof or by the four-state reset run (doc/plan.rst, Mutants).
  The draw of the top of release 1.4.1 left 6, 14, 26 and 104 alive. Its survivor 6, the strobe
  port register without its reset, is caught by the four-state reset run
  (`fix/mutants/strobe_without_reset.patch` in `make fix-mutants`, added after the first release
  run of 1.4.1). The derivative's draw left 6, 13, 17 and 98: 13 and 98 are the logic of the
  top's 14 and 104, and 17, a register file's read clock-gate reset term inverted, was not tried
  outside sign-off.
  In the release 1.2 run the top's mutant check tried its survivors for equivalence; the machine
  had a swap file of 24 GB for it (runs/spare_cells.rst).
- The top's VSS drop leaves little of its share. VSS reads about 1.2 mV above VDD at the
  same engines because the M8 straps start with VSS at 2.5 um on a 10 um pitch, so the north bump
  row reaches one M8 strap of VSS and two of VDD, and its VSS bumps are fed at two points instead
  of three (runs/speed_grade.rst, Power grid). The released grid is kept; the grade's is changed.
- The two synchronizers that carry each domain's reset into the other cannot be set or read in
  test.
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
inputs; release 1.3's bench failing on release 1.2's RTL; the parts of release 1.4.1: the
patches of `eco/` and `fix/` applied to a copy with its fault run, the top's sign-off bench on it,
the new cases failing on release 1.3's RTL, the register-port reset swept across the end of a core
reset, the mutants of the mend and of release 1.3's terms, and the four-state reset runs on the
patched RTL; and the parts of the derivative: its sources, its
sign-off bench with the engine count and uplink checked, the range proof of the dispatcher and
the four-state reset run on its RTL, each with its fault run; and the parts of release 1.5: the grade's
sources, the period check, its sign-off bench with the nine-iteration case and the uplink figures
checked, and the nine-iteration run alone, each with its fault run. The parts run side by side in five
lanes with their thread counts pinned (`mk/ci.mk`), and each leaves its log and verdict in
`build/ci/`. The last run on a clean checkout, of commit 412d5e5 through `.ci/run` with an empty
HOME, took 18 minutes (1,099 s), with all 50 parts passed; the top's mutants set that time
(1,098 s), and the grant check's lane with the derivative's and the grade's parts took 705 s. It
ran alone on the machine. The commits after 412d5e5 change documents only.

`make signoff` rebuilds every delivered level from a clean checkout to GDS: the engine, the
eight-engine top of release 1.4.1 on the routed engine's views, the engine's hand-off (`make
handoff-engine`) and the six-engine derivative from that hand-off. It runs the whole sign-off of
the engine, the top and the derivative with the release bars, checks that the engine's DEF and GDS
are the released ones, and runs the project's own checks on each level (flat timing, SLVT share,
outline and floor plan, IR at 1.25 times peak, hold cells by count and class, the arrivals at the
engines' column inputs, scan flush, spare reach and cells, the reset runs on the RTL and the routed
netlists, the bench's new cases on release 1.3's RTL, the sweep of a register-port reset across the
end of a core reset, the mutants of the mend and of release 1.3's terms, and the derivative's range
proof). A top's sign-off never runs beside another top's sign-off or beside a top's layout; the
eight-engine top's runs on `TOP_SIGNOFF_JOBS` cores (4 unless set) and the derivative's on
`DERIVATIVE_SIGNOFF_JOBS` (8); the engine's sign-off runs beside the top's layout, and lanes of
light checks beside each sign-off. Every step runs under a peak-memory recorder. The run ends with a
table of each step's start, end, peak and the machine's highest share of its memory
(`build/checks/signoff_schedule.txt`), and fails if any sample reached `SIGNOFF_MEMORY_LIMIT`
(98% unless set). `make -n signoff` lists the groups of steps and runs nothing. The run is outside
continuous integration. The 1.1 GHz grade is not part of it until it is signed off.
`make signoff-figures` then writes the main figures of the sign-off runs into
`runs/signoff.csv`, which sign-off's record check holds the next run to.
`make handoff` then collects the views for chip integration, and `make ir-maps` draws the drop
maps from the sign-off runs.

| target | what it does |
|---|---|
| `make route-engine`, `make views-engine` | the engine from synthesis to GDS, and its LEF and one timing view a corner |
| `make fix-sources`, `make synth-fix`, `make route-top-fix`, `make signoff-top-fix`, `make image-top-fix` | the top of release 1.4.1: the patches of `eco/` and `fix/` applied to a copy, its synthesis, its layout on the routed engine's views into `build/pd_fix`, its whole sign-off on `TOP_SIGNOFF_JOBS` cores, and its picture (runs/top_fix.rst) |
| `make fix-bench`, `make fix-bench-fault`, `make fix-cfg-after-core-reset`, `make fix-mutants`, `make fix-reset-4state`, `make fix-reset-4state-netlist`, `make fix-sources-fault` | the top's sign-off bench on the patched sources, its new cases failing on release 1.3's RTL, the register-port reset swept across the end of a core reset, the mutants of the mend and of release 1.3's terms, the four-state reset runs on the patched RTL and on the routed netlist, and the sources rule refusing a bad patch list |
| `make flat-timing-fix`, `make vt-share-fix`, `make top-outline-fix`, `make hold-cell-classes-fix`, `make engine-boundary-fix`, `make spare-reach-fix`, `make scan-flush-fix`, `make ir-budget-fix`, `make hold-cells-fix`, `make spare-cells-fix` | the own checks on the top of release 1.4.1 and the engine, the last three from their sign-off runs |
| `make route-top` | the released top of 1.2 from synthesis to GDS, on the routed engine's views (outside the release run from release 1.4.1) |
| `make signoff-engine`, `make signoff-top` | the whole sign-off of one level |
| `make flat-timing` | setup at SS and hold at FF across both levels, in both modes, and the hold of the engines' column inputs |
| `make hold-cells`, `make hold-cell-classes` | the hold cells of both levels from the sign-off power tables, and by the class of path they pad in the routed layouts |
| `make spare-reach`, `make spare-cells` | the distance from every placed cell to the nearest cluster of free spares in both routed layouts, and the spares by master (placed, used, free) with the free share of the cell area, mix, ties and power |
| `make spare-reach-eco`, `make spare-cells-eco`, `make vt-share-eco`, `make hold-cells-eco`, `make hold-cell-classes-eco`, `make scan-flush-top-eco` | the same checks on the top of release 1.3 (`ECO_TOP_LAYOUT`, by default `build/pd/top_eco`), whose used spares count as design logic (runs/spare_use.rst) |
| `make derivative-sources`, `make synth-derivative`, `make route-derivative`, `make signoff-derivative`, `make image-derivative` | the six-engine derivative: the patches of `eco/`, `fix/` and `derivative/` applied to a copy, its synthesis, its layout from the engine's hand-off into `build/pd6`, its whole sign-off, and its picture (runs/derivative.rst) |
| `make derivative-bench`, `make derivative-range-proof`, `make derivative-reset-4state`, `make derivative-reset-4state-netlist`, `make scan-flush-derivative` | the derivative's sign-off bench with its engine count and uplink checked, the proof that the dispatcher's reads stay in range at six entries, the four-state reset runs on its RTL and routed netlist, and the scan flush of its routed netlist, each with a `-fault` run |
| `make flat-timing-derivative`, `make ir-budget-derivative`, `make ir-maps-derivative`, `make hold-cells-derivative`, `make hold-cell-classes-derivative`, `make vt-share-derivative`, `make top-outline-derivative`, `make check-floorplan-derivative`, `make engine-boundary-derivative`, `make spare-reach-derivative`, `make spare-cells-derivative` | the own checks on the derivative, with the engine taken from its hand-off |
| `make grade-sources`, `make synth-grade`, `make route-grade-engine`, `make views-grade-engine`, `make route-grade-top` | the 1.1 GHz speed grade: the patches of `eco/` and `grade/` applied to a copy, synthesis of both levels at the grade's period, the engine's layout into `build/pd_g11/engine` and its views, and the top's layout from the grade engine's hand-off into `build/pd_g11/top` (runs/speed_grade.rst) |
| `make grade-bench`, `make grade-bench9`, `make grade-bench9-netlist`, `make equiv-grade`, `make grade-reset-4state`, `make grade-reset-4state-netlist`, `make scan-flush-grade`, `make grade-period-fault`, `make grade-trial-timing` | the grade's sign-off bench with its figures checked, the nine-iteration run on the RTL and on the routed netlists, equivalence of its netlists, the four-state reset runs, the scan flush, the period's check, and the released layouts timed at the grade's period; each with a `-fault` run |
| `make handoff-engine-g11` | the grade engine's hand-off views right after its sign-off, with its report and clock table, and a fault run |
| `make signoff-grade-engine`, `make signoff-grade-top` | the whole sign-off of the grade's engine and top with the release bars, the top on `TOP_SIGNOFF_JOBS` cores |
| `make flat-timing-grade`, `make vt-share-grade`, `make top-outline-grade`, `make check-floorplan-grade`, `make engine-utilization-grade`, `make hold-cell-classes-grade`, `make engine-boundary-grade`, `make spare-reach-grade` | the own checks on both routed or placed levels of the grade at its period, with the engine's netlist, SPEF and views from its hand-off; `flat-timing-grade-fault` and `hold-cells-grade-fault` show the grade's period and engine name taking effect |
| `make hold-cells-grade`, `make spare-cells-grade`, `make ir-budget-grade` | the grade's hold-cell counts, spares with their power and IR budget from both of its sign-off runs |
| `make derivative-released-def` | the derivative's rebuilt DEF against release 1.4's (9b0a6865), with a fault run; release 1.4.1 lays the derivative out anew, so it fails from then on and is outside the release run |
| `make handoff-engine`, `make engine-released`, `make top-released-def` | the engine's hand-off views right after its sign-off, with its report and clock table; the engine's DEF and GDS content against the released ones (`runs/engine_gds_content.txt`); the released top's DEF against release 1.2's; each with a fault run |
| `make route-top-eco`, `make signoff-top-eco` | (outside the release run from release 1.4.1; last run at 950f5c7) the ECO of release 1.3 on the routed top (synthesis of the patched copy, patch derivation, wiring onto spares, routing under M5, timing of both layouts, GDS) into `build/pd/top_eco`, and its whole sign-off (runs/top_eco_strobe.rst) |
| `make eco-sources`, `make eco-bench`, `make eco-bench-fault`, `make eco-mutants`, `make eco-reset-4state`, `make eco-reset-4state-netlist` | the patches of `eco/` applied to a copy of the frozen sources, the top's sign-off bench on it, that bench failing on release 1.2's RTL, the mutants of the ECO's terms, and the four-state reset runs on the patched RTL and on a top netlist |
| `make eco-compare`, `make eco-proof`, `make flat-timing-eco`, `make ir-budget-eco`, `make image-top-eco` | the ECO layout against the released DEF by component and by layer, the proof of its netlist against the patched RTL's, flat timing and the IR budget with the ECO'd top, and its close-up picture (`doc/images/ancud_ldpc_eco.png`); `eco-compare` and `eco-proof` have fault runs |
| `make spare-eco-engine`, `make spare-eco-top` | the trial metal-only ECO on a routed level, judged by sign-off's `frozen`, `slack` and `routing` against the released layout (runs/spare_eco_trial.rst) |
| `make engine-boundary` | the earliest arrival of the top's column data at the engines' inputs, at FF and SS |
| `make ir-maps` | the drop maps of both rails at both levels at 1.25 times peak, from the sign-off runs (doc/images) |
| `make mutant-proofs` | equivalence proofs of the mutants that only the register-file wrappers hold |
| `make handoff`, `make handoff-timing` | the views of the engine, the top of release 1.4.1 and the derivative for chip integration in `build/handoff`, from the databases of the last sign-off runs, and their timing from that folder alone against the sign-off figures (runs/handoff.rst) |
| `make vectors` | regenerates `rtl/eng_tables.sv` and `tests/cases/` from the model |
| `make synth`, `make synth-units` | flat netlists of both levels, and cell counts by unit |
| `make model` | the Murphi models of the release protocol and the tracker pipeline |

## What the project needs

- The `signoff` command, which is the project's sign-off.
- The installed synthesis, place-and-route, simulation and equivalence tools named in
  [tools/README.rst](tools/README.rst), with their versions and the step each one runs.
- OpenROAD (pictures and the floorplan check), Yosys (the proof of the ECO's patch), Verilator (used by `signoff` and by the grant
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
| `eco/` | the patches of release 1.3 to the frozen RTL, bench and reset test, and the mutants of the ECO's terms (`eco/mutants/`) |
| `fix/` | the patches of release 1.4.1 to the RTL and bench after those of `eco/`, and the mutants of the mend (`fix/mutants/`) |
| `derivative/` | the patch of release 1.4 that makes the six-engine derivative, and the range proof's patches (`derivative/proof/`) |
| `grade/` | the patches of the 1.1 GHz speed grade of release 1.5: cell names, the ingress gates' enable, the egress output register, and the bench's limit-9 case |
| `constraints/` | one SDC a level, with the `func`, `shift` and layout modes |
| `flow/` | the layout stages of both levels and their settings |
| `mk/` | make rules of the top's layout, the own checks, the verification runs, coverage, continuous integration, the hand-off and the mutant proofs |
| `scripts/` | the floorplan and scan check, flat timing, the SLVT count, the IR budget and maps, the bump currents and grid estimate, chain tracing, the hold-cell count and classes, the column-input arrivals, the record of figures, the hand-off |
| `signoff/`, `designs/` | the sign-off configurations, the locked limits and the design descriptions; a pending list stands in `signoff/` only while an item is open |
| `runs/` | the table of runs, the records of the runs that decided something, `signoff.csv` (written by `make signoff-figures`) |
| `tools/` | everything specific to the installed tools |
