.PHONY: signoff-derivative flat-timing flat-timing-eco engine-utilization vt-share-final top-outline ir-budget ir-budget-eco ir-maps ir-maps-fault hold-cells hold-cells-fault hold-cell-classes \
    hold-cell-classes-fault engine-boundary spare-reach spare-reach-placed spare-reach-fault spare-cells spare-cells-placed \
    spare-cells-fault signoff-figures signoff-engine signoff-top signoff-top-eco signoff vt-share-eco vt-share-fault \
    check-floorplan-fault hold-cells-eco hold-cell-classes-eco spare-reach-eco spare-cells-eco

# FLAT TIMING
# Both levels' routed netlists with every engine copy annotated from the engine's SPEF, setup at the slow
# corner and hold at the fast one, one session a mode and corner. A session passes only when the router
# exits 0 and the script prints its PASSED line.
FLAT_SESSIONS := func/slow func/fast shift/slow shift/fast

# $(call flat_timing,LOG_DIR,TOP_LAYOUT,SETTINGS,START) with SETTINGS the design, its RTL and the engine's
# netlist and SPEF where they are not the eight-engine top's, and START commands ahead of the sessions
define flat_timing
	@mkdir -p $(1)
	@$(4) status=0; for session in $(FLAT_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; log=$(1)/$${mode}_$$corner.log; \
	    FLAT_TOP_NETLIST=$(2)/final.v FLAT_TOP_SPEF=$(2)/final.spef FLAT_REPORT_DIR=$(1) $(3) \
	    SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner $(PNR) scripts/flat_timing.tcl > $$log 2>&1; \
	    code=$$?; \
	    grep -E '^(PASS|FAIL) ' $$log; \
	    if [ $$code -ne 0 ] || ! grep -q '^PASSED: flat' $$log; then \
	        echo "flat timing $$session failed (exit $$code), see $$log"; status=1; \
	    fi; \
	done; exit $$status
endef

flat-timing:
	$(call flat_timing,build/checks/flat,build/pd/top)

# The top of release 1.3 (the ECO on the released top) with the same engines.
flat-timing-eco:
	$(call flat_timing,build/checks/flat_eco,build/pd/top_eco)

# ENGINE UTILIZATION
# The placed DEF, spares included, is held to the outline target and gives the outline that the target
# asks for. The routed DEF's figure is only reported.
engine-utilization:
	@status=0; \
	CHECK_LEVEL=engine CHECK_PARTS=utilization CHECK_DEF=build/pd/engine/9_spares.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	CHECK_LEVEL=engine CHECK_PARTS=utilization CHECK_STAGE=routed CHECK_DEF=build/pd/engine/final.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

# SLVT SHARE OF THE ROUTED LEVELS
# The own checks of the routed top read it from CHECK_TOP_LAYOUT, and their -eco targets read the top of
# release 1.3 from ECO_TOP_LAYOUT (mk/verification.mk).
CHECK_TOP_LAYOUT ?= build/pd/top
VT_SHARE := $(PYTHON) scripts/vt_share.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

vt-share-final:
	@status=0; \
	$(VT_SHARE) build/pd/engine/final.def || status=1; \
	$(VT_SHARE) $(CHECK_TOP_LAYOUT)/final.def || status=1; \
	exit $$status

vt-share-eco:
	$(VT_SHARE) $(ECO_TOP_LAYOUT)/final.def

# Copies of the placed engine's DEF: every cell SLVT, and one spare inverter SLVT while free and while
# used, both against a limit of 0%. The free one must pass and every other copy fail.
VT_SHARE_FAULTS := all_slvt:32:SLVT.[0-9]+.of used_slvt:0:SLVT.1.of.*[1-9].used.spares.counted free_slvt:0: \
    missing:32:cannot.read

vt-share-fault: build/pd/engine/9_spares.odb
	@rm -rf build/checks/vt_share_fault && mkdir -p build/checks/vt_share_fault
	@good=build/pd/engine/9_spares.def; fault=build/checks/vt_share_fault; \
	slvt='s/^\( *- spare_c00_inv0 INVx1_ASAP7_75t\)_L /\1_SL /'; \
	for entry in $(VT_SHARE_FAULTS); do \
	    IFS=: read -r name limit expect <<< "$$entry"; copy=$$fault/$$name.def; \
	    case $$name in \
	    all_slvt) sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' $$good > $$copy;; \
	    used_slvt) sed -e "$$slvt" -e 's/^\( *- spare_c00_lo0 \)/\1( spare_c00_inv0 Y ) /' $$good > $$copy;; \
	    free_slvt) sed "$$slvt" $$good > $$copy;; \
	    esac; \
	    $(VT_SHARE) --limit $$limit $$copy > $$fault/$$name.log 2>&1; code=$$?; \
	    if [ -z "$$expect" ]; then \
	        [ $$code -eq 0 ] || { echo "$$name: a free SLVT spare failed the share"; cat $$fault/$$name.log; exit 1; }; \
	        echo "$$name: $$(cat $$fault/$$name.log)"; continue; \
	    fi; \
	    if [ $$code -eq 0 ]; then echo "$$name: the share check passed a bad DEF"; exit 1; fi; \
	    grep -qE "^FAIL vt:share .*$$expect" $$fault/$$name.log \
	        || { echo "$$name: failed, but not with '$$expect'"; cat $$fault/$$name.log; exit 1; }; \
	    echo "$$name: $$(cat $$fault/$$name.log)"; \
	done

# FLOOR PLAN AND SCAN FAULT
# The placed engine with the output of one spare flop on a net, which makes it a used, functional flop
# that no chain holds. The scan count must take it in and the chain check fail.
check-floorplan-fault: build/pd/engine/9_spares.odb
	@rm -rf build/checks/floorplan_fault && mkdir -p build/checks/floorplan_fault
	@copy=build/checks/floorplan_fault/used_flop.def; \
	sed 's/^\( *- spare_c00_lo0 \)/\1( spare_c00_flop0 QN ) /' build/pd/engine/9_spares.def > $$copy; \
	if CHECK_LEVEL=engine CHECK_PARTS=scan CHECK_DEF=$$copy openroad -no_init -exit scripts/check_floorplan.tcl \
	    > build/checks/floorplan_fault/used_flop.log 2>&1; then echo "used_flop: the scan check passed a bad DEF"; exit 1; fi; \
	log=build/checks/floorplan_fault/used_flop.log; \
	grep -q '^PASS scan:swap .*(1 used spares among them)' $$log || { echo "used_flop: the used spare flop was not counted"; exit 1; }; \
	grep -q '^FAIL scan:chains' $$log || { echo "used_flop: failed, but not on the chains"; cat $$log; exit 1; }; \
	grep -E '^(PASS scan:swap|FAIL)' $$log

# TOP CHANNELS AND ASPECT
top-outline:
	CHECK_LEVEL=top CHECK_PARTS="aspect channels" CHECK_DEF=build/pd/top/final.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# IR DROP AT 1.25 TIMES THE PEAK
# Reads the drop that sign-off found at each level; both sign-off runs must have been made.
ir-budget:
	$(PYTHON) scripts/ir_budget.py build/signoff/ldpc_engine build/signoff/ancud_ldpc

ir-budget-eco:
	$(PYTHON) scripts/ir_budget.py build/signoff/ldpc_engine build/signoff/ancud_ldpc_eco

# IR MAPS AT 1.25 TIMES THE PEAK
# One picture a rail and level into doc/images, from the voltage files of both sign-off runs, and the sum
# of both levels at the worst engine. Name the runs and tag the top's pictures, for example
#   make ir-maps IR_MAP_ENGINE_RUN="layout 0f76b3e" IR_MAP_TOP_RUN="layout 6f71336" IR_MAP_TOP_TAG=_before
IR_MAP_ENGINE_RUN ?=
IR_MAP_TOP_RUN ?=
IR_MAP_ENGINE_TAG ?=
IR_MAP_TOP_TAG ?=
IR_MAP_ENGINE := build/signoff/ldpc_engine
IR_MAP_TOP := build/signoff/ancud_ldpc
IR_MAP_OUT ?= doc/images

ir-maps:
	@mkdir -p build/ir_maps
	$(PYTHON) -c "import matplotlib" 2>/dev/null || $(PYTHON) -m pip install --quiet matplotlib
	$(PYTHON) scripts/ir_map.py $(IR_MAP_ENGINE) $(IR_MAP_TOP) --out $(IR_MAP_OUT) \
	    --engine-run "$(IR_MAP_ENGINE_RUN)" --top-run "$(IR_MAP_TOP_RUN)" \
	    --engine-tag "$(IR_MAP_ENGINE_TAG)" --top-tag "$(IR_MAP_TOP_TAG)" | tee build/ir_maps/ir_maps.log

# Bad copies of the engine's run, each with one file missing or spoilt. Every one must fail with its own
# message, and so must a top configuration that names no macro, which with its included files gives the
# engine's size, and a top run whose power leaves out the engines' own.
IR_MAP_FAULTS := missing_map:cannot.read unparsed_line:unparsed.line empty_map:no.voltage.in \
    no_supply:no.single.net other_run:is.not.the.report

ir-maps-fault:
	@rm -rf build/ir_maps/fault
	@for entry in $(IR_MAP_FAULTS); do \
	    fault=$${entry%%:*}; expect=$${entry#*:}; copy=build/ir_maps/fault/$$fault; \
	    mkdir -p $$copy/ir; \
	    ln -s $(abspath $(IR_MAP_ENGINE))/report.json $(abspath $(IR_MAP_ENGINE))/layout $$copy/; \
	    for file in $(abspath $(IR_MAP_ENGINE))/ir/*; do ln -s $$file $$copy/ir/; done; \
	    rm $$copy/ir/VSS.voltage.csv; \
	    case $$fault in \
	    unparsed_line) { head -1000 $(IR_MAP_ENGINE)/ir/VSS.voltage.csv; echo "u_bad,VSS,M1,1.0,2.0,n/a"; } \
	        > $$copy/ir/VSS.voltage.csv;; \
	    empty_map) head -1 $(IR_MAP_ENGINE)/ir/VSS.voltage.csv > $$copy/ir/VSS.voltage.csv;; \
	    no_supply) ln -s $(abspath $(IR_MAP_ENGINE))/ir/VSS.voltage.csv $$copy/ir/; rm $$copy/ir/VSS.log; \
	        grep -v '^Supply voltage' $(IR_MAP_ENGINE)/ir/VSS.log > $$copy/ir/VSS.log;; \
	    other_run) awk -F, -v OFS=, 'NR > 1 { $$6 = 2 * $$6 } 1' $(IR_MAP_ENGINE)/ir/VSS.voltage.csv \
	        > $$copy/ir/VSS.voltage.csv;; \
	    esac; \
	    if $(PYTHON) scripts/ir_map.py $$copy $(IR_MAP_TOP) --out $$copy/images > $$copy/ir_map.log 2>&1; then \
	        echo "$$fault: the maps passed a bad input"; exit 1; fi; \
	    grep -q "^FAIL ir:map .*$$expect" $$copy/ir_map.log || { echo "$$fault: failed, but not with '$$expect'"; \
	        cat $$copy/ir_map.log; exit 1; }; \
	    echo "$$fault: $$(grep -m1 '^FAIL' $$copy/ir_map.log)"; \
	done
	@log=build/ir_maps/fault/no_macro.log; \
	if $(PYTHON) scripts/ir_map.py $(IR_MAP_ENGINE) $(ECO_TOP_RUN) --top-config signoff/top_modes.toml --top-only \
	    --out build/ir_maps/fault/no_macro > $$log 2>&1; then echo "no_macro: the maps passed without engine sizes"; exit 1; fi; \
	grep -q "^FAIL ir:map signoff/top_modes.toml names no macro" $$log || { echo "no_macro: failed for another cause"; cat $$log; exit 1; }; \
	echo "no_macro: $$(grep -m1 '^FAIL' $$log)"
	@copy=build/ir_maps/fault/no_engine_power; log=$$copy.log; mkdir -p $$copy; \
	ln -s $(abspath $(ECO_TOP_RUN))/ir $(abspath $(ECO_TOP_RUN))/layout $$copy/; \
	$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); report['checks']['power']['notes'] = []; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(ECO_TOP_RUN)/report.json $$copy/report.json; \
	if $(PYTHON) scripts/ir_map.py $(IR_MAP_ENGINE) $$copy --top-config signoff/ancud_ldpc_eco.toml --top-only \
	    --out $$copy/images > $$log 2>&1; then echo "no_engine_power: the maps passed a top without the engines' power"; exit 1; fi; \
	grep -q "^FAIL ir:map the top's run counts ldpc_engine with no mW" $$log || { echo "no_engine_power: failed for another cause"; cat $$log; exit 1; }; \
	echo "no_engine_power: $$(grep -m1 '^FAIL' $$log)"

# ENGINE COLUMN INPUTS
# Earliest arrival of the top's data at the engines' ld_ and ctl_ inputs, from the engines' early mean
# clock arrival, at FF and SS on the routed top (doc/integration.rst, Hold budget).
# $(call engine_boundary,LOG_PREFIX,SETTINGS,START)
define engine_boundary
	@mkdir -p $(dir $(1))
	@$(3) for corner in fast slow; do \
	    $(2) TIMING_CORNER=$$corner $(PNR) scripts/engine_boundary.tcl > $(1)$$corner.log 2>&1 \
	        || { tail -5 $(1)$$corner.log; exit 1; }; \
	    sed -n '/^earliest data/,$$p' $(1)$$corner.log; \
	done
endef

engine-boundary:
	$(call engine_boundary,build/checks/engine_boundary_,)

# HOLD CELLS
# Counted by instance name in both sign-off runs' power tables, with the kit's cell sizes. The chip
# holds the engine as often as the top's DEF places it, which must be eight here. The limits are
# release 1.1's: at most 2,500 a level and 22,500 in the chip, and half the area of release 1.0's
# (411.0 um2 in the engine and 598.5 um2 at the top, in the release run of dd6d310).
HOLD_CELL_ARGS := --lef-dir $(FLOW_HOME)/platforms/asap7/lef --engines 8 \
    --max-cells ldpc_engine=2500 --max-cells ancud_ldpc=2500 --max-chip-cells 22500 \
    --max-area ldpc_engine=205.5 --max-area ancud_ldpc=299.2

# Each table goes with the DEF that its run read, which tells used spares from free ones.
HOLD_ENGINE_LEVEL := --level ldpc_engine=build/signoff/ldpc_engine/power/instances.tsv \
    --def ldpc_engine=build/pd/engine/final.def

hold-cells:
	@mkdir -p build/checks
	$(PYTHON) scripts/hold_cells.py $(HOLD_ENGINE_LEVEL) --level ancud_ldpc=build/signoff/ancud_ldpc/power/instances.tsv \
	    --def ancud_ldpc=$(CHECK_TOP_LAYOUT)/final.def $(HOLD_CELL_ARGS) | tee build/checks/hold_cells.txt

# The top of release 1.3 from its own sign-off run, beside the released engine.
ECO_TOP_RUN ?= build/signoff/ancud_ldpc_eco

hold-cells-eco:
	@mkdir -p build/checks
	$(PYTHON) scripts/hold_cells.py $(HOLD_ENGINE_LEVEL) --level ancud_ldpc=$(ECO_TOP_RUN)/power/instances.tsv \
	    --def ancud_ldpc=$(ECO_TOP_LAYOUT)/final.def $(HOLD_CELL_ARGS) | tee build/checks/hold_cells_eco.txt

# Hold cells of both routed levels by the class of the path that each pads.
hold-cell-classes:
	@mkdir -p build/checks
	@status=0; for level in engine top; do \
	    HOLD_LEVEL=$$level $(PNR) scripts/hold_cell_classes.tcl > build/checks/hold_cell_classes_$$level.log 2>&1 \
	        || status=1; \
	    sed -n '/^hold cells of/,$$p' build/checks/hold_cell_classes_$$level.log; \
	    grep -E '^Error' build/checks/hold_cell_classes_$$level.log; \
	done; exit $$status

hold-cell-classes-eco:
	@mkdir -p build/checks
	@HOLD_LEVEL=top HOLD_DATABASE=$(ECO_TOP_LAYOUT)/final.odb $(PNR) scripts/hold_cell_classes.tcl \
	    > build/checks/hold_cell_classes_eco.log 2>&1; code=$$?; \
	sed -n '/^hold cells of/,$$p' build/checks/hold_cell_classes_eco.log; \
	grep -E '^Error' build/checks/hold_cell_classes_eco.log; exit $$code

# The placed engine, which has no hold cells yet, must fail.
hold-cell-classes-fault: build/pd/engine/9_place.odb
	@rm -rf build/checks/hold_class_fault && mkdir -p build/checks/hold_class_fault/engine
	@cp build/pd/engine/9_place.odb build/checks/hold_class_fault/engine/final.odb
	@if PD_BUILD=$(abspath build/checks/hold_class_fault) HOLD_LEVEL=engine $(PNR) scripts/hold_cell_classes.tcl \
	    > build/checks/hold_class_fault/run.log 2>&1; then echo "the placed engine passed"; exit 1; fi
	@grep -m1 "no hold cells" build/checks/hold_class_fault/run.log

# A table without hold cells, one without its power column and a missing table must each fail, and so
# must the real table with the engine's DEF from before the spares went in. The top of release 1.3 held
# to six engines must fail on the count that its DEF places.
HOLD_CELL_FAULTS := no_hold:no.hold.cells no_power:has.no.columns missing:cannot.read no_spares:is.in.no.DEF

hold-cells-fault: build/pd/engine/9_place.odb
	@rm -rf build/checks/hold_fault && mkdir -p build/checks/hold_fault
	@table=build/signoff/ldpc_engine/power/instances.tsv; fault=build/checks/hold_fault; \
	grep -v -E '(^|/)hold[0-9]+\s' $$table > $$fault/no_hold.tsv; \
	cut -f1,2 $$table > $$fault/no_power.tsv; \
	cp $$table $$fault/no_spares.tsv; \
	for entry in $(HOLD_CELL_FAULTS); do \
	    name=$${entry%%:*}; expect=$${entry#*:}; def=build/pd/engine/final.def; \
	    if [ $$name = no_spares ]; then def=build/pd/engine/9_place.def; fi; \
	    if $(PYTHON) scripts/hold_cells.py --level ldpc_engine=$$fault/$$name.tsv --def ldpc_engine=$$def $(HOLD_CELL_ARGS) \
	        > $$fault/$$name.log 2>&1; then echo "$$name: passed a bad table"; exit 1; fi; \
	    grep -q "^FAIL hold-cells .*$$expect" $$fault/$$name.log \
	        || { echo "$$name: failed, but not with '$$expect'"; cat $$fault/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL' $$fault/$$name.log)"; \
	done
	@log=build/checks/hold_fault/engines.log; \
	if $(PYTHON) scripts/hold_cells.py $(HOLD_ENGINE_LEVEL) --level ancud_ldpc=$(ECO_TOP_RUN)/power/instances.tsv \
	    --def ancud_ldpc=$(ECO_TOP_LAYOUT)/final.def $(HOLD_CELL_ARGS) --engines 6 > $$log 2>&1; then \
	    echo "engines: passed a top of eight engines as one of six"; exit 1; fi; \
	grep -q "^FAIL hold-cells the DEFs place 8 ldpc_engine, not 6" $$log || { echo "engines: failed for another cause"; cat $$log; exit 1; }; \
	echo "engines: $$(grep -m1 '^FAIL' $$log)"

# SPARE REACH
# Every placed cell of a level within 30 um of the centroid of a cluster of free spares, on both routed
# databases; SPARE_STAGE=9_spares reads the placed ones. Used spares count as design cells.
SPARE_STAGE ?= final

# $(call spare_reach,LEVEL,DATABASE,LOG)
define spare_reach
	SPARE_LEVEL=$(1) SPARE_STAGE=$(SPARE_STAGE) SPARE_DATABASE=$(2) $(PNR) scripts/spare_reach.tcl > $(3) 2>&1; code=$$?; \
	grep -E '^(spare reach|  |PASS|FAIL|Error)' $(3); \
	if [ $$code -ne 0 ] || ! grep -q '^PASS spare:reach' $(3); then echo "spare reach of the $(1) failed, see $(3)"; status=1; fi
endef

spare-reach: PD_THREADS := 4
spare-reach:
	@mkdir -p build/checks
	@status=0; \
	$(call spare_reach,engine,build/pd/engine/$(SPARE_STAGE).odb,build/checks/spare_reach_engine_$(SPARE_STAGE).log); \
	$(call spare_reach,top,$(CHECK_TOP_LAYOUT)/$(SPARE_STAGE).odb,build/checks/spare_reach_top_$(SPARE_STAGE).log); \
	exit $$status

spare-reach-eco: PD_THREADS := 4
spare-reach-eco:
	@mkdir -p build/checks
	@status=0; $(call spare_reach,top,$(ECO_TOP_LAYOUT)/final.odb,build/checks/spare_reach_top_eco.log); exit $$status

spare-reach-placed: build/pd/engine/9_spares.odb build/pd/top/9_spares.odb
	@$(MAKE) --no-print-directory spare-reach SPARE_STAGE=9_spares

# The placed engine with the three clusters nearest its farthest cells left out, the same with every spare
# of those clusters wired up in memory (used, so no longer free), the engine before the spares went in,
# and a database that is not there must each fail with their own message.
SPARE_REACH_FAULTS := dropped:9_spares:3:0:from.*limit.30 wired:9_spares:0:3:from.*limit.30 \
    no_spares:9_place:0:0:no.spare.cells missing:no_stage:0:0:no.database

spare-reach-fault: PD_THREADS := 4
spare-reach-fault: build/pd/engine/9_spares.odb build/pd/engine/9_place.odb
	@rm -rf build/checks/spare_reach_fault && mkdir -p build/checks/spare_reach_fault
	@for entry in $(SPARE_REACH_FAULTS); do \
	    IFS=: read -r name stage drop wire expect <<< "$$entry"; log=build/checks/spare_reach_fault/$$name.log; \
	    if SPARE_LEVEL=engine SPARE_STAGE=$$stage SPARE_DROP_CLUSTERS=$$drop SPARE_WIRE_CLUSTERS=$$wire \
	        $(PNR) scripts/spare_reach.tcl > $$log 2>&1; then \
	        echo "$$name: the reach check passed a bad database"; exit 1; fi; \
	    grep -q "^FAIL spare:reach .*$$expect" $$log || { echo "$$name: failed, but not with '$$expect'"; tail -5 $$log; exit 1; }; \
	    if [ $$wire -gt 0 ] && ! grep -qE '^  used spares +[1-9]' $$log; then \
	        echo "$$name: the wired spares were not counted as used"; exit 1; fi; \
	    echo "$$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

# SPARE CELLS
# Spares of both routed levels by master, placed, used and free, their clusters and the free share of the
# cell area, the free spares' power where the level's sign-off run read the same DEF, and their mix,
# flavour and ties. SPARE_STAGE=9_spares reads the placed DEFs. The released layouts may use no spare
# (SPARE_MAX_USED); spare-cells-eco reads the top of release 1.3, whose used spares it lists.
SPARE_CELL_ARGS := --lef-dir $(FLOW_HOME)/platforms/asap7/lef
SPARE_MAX_USED ?= 0

spare-cells:
	@mkdir -p build/checks
	$(PYTHON) scripts/spare_cells.py $(SPARE_CELL_ARGS) $(if $(SPARE_MAX_USED),--max-used $(SPARE_MAX_USED)) \
	    --level ldpc_engine=build/pd/engine/$(SPARE_STAGE).def --run ldpc_engine=build/signoff/ldpc_engine \
	    --level ancud_ldpc=$(CHECK_TOP_LAYOUT)/$(SPARE_STAGE).def --run ancud_ldpc=build/signoff/ancud_ldpc \
	    | tee build/checks/spare_cells_$(SPARE_STAGE).txt

spare-cells-eco:
	@mkdir -p build/checks
	$(PYTHON) scripts/spare_cells.py $(SPARE_CELL_ARGS) \
	    --level ancud_ldpc=$(ECO_TOP_LAYOUT)/final.def --run ancud_ldpc=$(ECO_TOP_RUN) | tee build/checks/spare_cells_eco.txt

spare-cells-placed: build/pd/engine/9_spares.odb build/pd/top/9_spares.odb
	@$(MAKE) --no-print-directory spare-cells SPARE_STAGE=9_spares

# Copies of the placed engine's DEF, each spoilt in one way, and the DEF before the spares went in. Each
# must fail with its own message. In "used" the output of one spare inverter is on a net, so it and the
# cluster's ties that now reach logic are used, which a layout before any ECO may not have; its table
# must show the inverter as used and not as free.
SPARE_CELL_FAULTS := no_spares:no.spare.cells slvt:spare_c00_flop0:.SLVT incomplete:c01.lacks.inverter \
    used:3.spares.used,.at.most.0 open_input:spare_c03_nand0:.input.A.is.open \
    share:under.1% missing:cannot.read

spare-cells-fault: build/pd/engine/9_spares.odb build/pd/engine/9_place.odb
	@rm -rf build/checks/spare_cells_fault && mkdir -p build/checks/spare_cells_fault
	@good=build/pd/engine/9_spares.def; fault=build/checks/spare_cells_fault; \
	for entry in $(SPARE_CELL_FAULTS); do \
	    name=$${entry%%:*}; expect=$${entry#*:}; copy=$$fault/$$name.def; \
	    case $$name in \
	    no_spares) copy=build/pd/engine/9_place.def;; \
	    slvt) sed 's/^\( *- spare_c00_flop0 SDFHx1_ASAP7_75t\)_L /\1_SL /' $$good > $$copy;; \
	    incomplete) grep -v '^ *- spare_c01_inv[0-9]* ' $$good > $$copy;; \
	    used) sed 's/^\( *- spare_c02_lo0 \)/\1( spare_c02_inv0 Y ) /' $$good > $$copy;; \
	    open_input) sed 's/ ( spare_c03_nand0 A )//' $$good > $$copy;; \
	    share) grep -vE '^ *- spare_c(0[1-9]|[1-9][0-9])_\S+ \S+_ASAP7_75t_' $$good > $$copy;; \
	    esac; \
	    if $(PYTHON) scripts/spare_cells.py $(SPARE_CELL_ARGS) --max-used 0 --level ldpc_engine=$$copy \
	        > $$fault/$$name.log 2>&1; then echo "$$name: the spare check passed a bad DEF"; exit 1; fi; \
	    grep -q "^FAIL spare:cells .*$$expect" $$fault/$$name.log \
	        || { echo "$$name: failed, but not with '$$expect'"; cat $$fault/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep -m1 "^FAIL spare:cells .*$$expect" $$fault/$$name.log)"; \
	done; \
	grep -E '^  INVx1_ASAP7_75t_L +([0-9]+) +1 +' $$fault/used.log | awk '{ exit !($$2 == $$3 + $$4) }' \
	    || { echo "used: the inverter is not counted once as used"; exit 1; }; \
	echo "used: $$(grep -E '^  INVx1_ASAP7_75t_L ' $$fault/used.log)"

# SIX-ENGINE DERIVATIVE
# The own checks of release 1.4's derivative read its layout, sign-off run, configuration and RTL from
# these variables, the engine's netlist and SPEF from the engine's hand-off and its views from the copy
# that the derivative's layout read (mk/derivative_layout.mk). Scripts that source the top's settings get
# the derivative's through CHECK_DERIVATIVE_SETTINGS, and find its layout as their top under PD_BUILD, so
# the layout folder must be named top. Pointed at the eight-engine top, for example
#   make top-outline-derivative CHECK_DERIVATIVE_LAYOUT=build/pd/top CHECK_DERIVATIVE_DESIGN=ancud_ldpc \
#       CHECK_DERIVATIVE_SETTINGS="TOP_ENGINES=8 TOP_COLUMNS=4 TOP_DESIGN=ancud_ldpc"
# they judge that top as the eight-engine targets do.
CHECK_DERIVATIVE_LAYOUT ?= $(PD6_TOP)
CHECK_DERIVATIVE_DESIGN ?= ancud_ldpc6
CHECK_DERIVATIVE_RUN ?= build/signoff/$(CHECK_DERIVATIVE_DESIGN)
CHECK_DERIVATIVE_CONFIG ?= signoff/$(CHECK_DERIVATIVE_DESIGN).toml
CHECK_DERIVATIVE_RTL ?= build/derivative/src/rtl/ancud_ldpc.sv
CHECK_DERIVATIVE_HANDOFF ?= $(HANDOFF_ENGINE)
CHECK_DERIVATIVE_ENGINE_VIEWS ?= $(DERIVATIVE_VIEW_DIR)
CHECK_DERIVATIVE_SETTINGS ?= $(DERIVATIVE_SETTINGS)
CHECK_DERIVATIVE_ENV = PD_BUILD=$(abspath $(dir $(CHECK_DERIVATIVE_LAYOUT:%/=%))) \
    ENGINE_LEF=$(abspath $(CHECK_DERIVATIVE_ENGINE_VIEWS))/ldpc_engine.lef $(CHECK_DERIVATIVE_SETTINGS)

# The flow's scripts would make the folder that they do not find.
define derivative_layout
	@test "$(notdir $(CHECK_DERIVATIVE_LAYOUT:%/=%))" = top || { echo "FAIL: $(CHECK_DERIVATIVE_LAYOUT) is not named top"; exit 1; }
	@test -d $(CHECK_DERIVATIVE_LAYOUT) || { echo "FAIL: no layout folder $(CHECK_DERIVATIVE_LAYOUT)"; exit 1; }
endef

.PHONY: flat-timing-derivative vt-share-derivative top-outline-derivative check-floorplan-derivative ir-budget-derivative \
    ir-maps-derivative hold-cells-derivative hold-cell-classes-derivative engine-boundary-derivative \
    spare-reach-derivative spare-cells-derivative flat-timing-fault top-outline-fault ir-budget-fault \
    engine-boundary-fault top-released-def top-released-def-fault peak-memory-fault

# Flat timing with the engine copies that the derivative's netlist holds, which must be as many as its
# RTL asks for, each annotated from the hand-off's SPEF.
FLAT_DERIVATIVE = FLAT_DESIGN=$(CHECK_DERIVATIVE_DESIGN) FLAT_RTL=$(CHECK_DERIVATIVE_RTL) \
    FLAT_ENGINE_NETLIST=$(CHECK_DERIVATIVE_HANDOFF)/ldpc_engine.v FLAT_ENGINE_SPEF=$(CHECK_DERIVATIVE_HANDOFF)/ldpc_engine.spef

flat-timing-derivative:
	$(call flat_timing,build/checks/flat_derivative,$(CHECK_DERIVATIVE_LAYOUT),$(FLAT_DERIVATIVE))

vt-share-derivative:
	$(VT_SHARE) $(CHECK_DERIVATIVE_LAYOUT)/final.def

# The aspect window is the derivative's own, from its settings.
top-outline-derivative:
	$(derivative_layout)
	$(CHECK_DERIVATIVE_ENV) CHECK_LEVEL=top CHECK_PARTS="aspect channels" CHECK_DEF=$(CHECK_DERIVATIVE_LAYOUT)/final.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

# Layers, scan and floorplan of the placed derivative with its spares.
check-floorplan-derivative:
	$(derivative_layout)
	$(CHECK_DERIVATIVE_ENV) CHECK_LEVEL=top CHECK_DEF=$(CHECK_DERIVATIVE_LAYOUT)/9_spares.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

ir-budget-derivative:
	$(PYTHON) scripts/ir_budget.py build/signoff/ldpc_engine $(CHECK_DERIVATIVE_RUN)

# The engine's pictures are those of ir-maps, from the same engine run.
ir-maps-derivative:
	@mkdir -p build/ir_maps
	$(PYTHON) -c "import matplotlib" 2>/dev/null || $(PYTHON) -m pip install --quiet matplotlib
	$(PYTHON) scripts/ir_map.py $(IR_MAP_ENGINE) $(CHECK_DERIVATIVE_RUN) --top-config $(CHECK_DERIVATIVE_CONFIG) --top-only \
	    --out $(IR_MAP_OUT) --top-run "$(IR_MAP_TOP_RUN)" --top-tag "$(IR_MAP_TOP_TAG)" \
	    | tee build/ir_maps/ir_maps_derivative.log

# Release 1.1's limits of 2,500 hold cells a level, in the chip 2,500 for every copy of a level it holds.
HOLD_CELL_DERIVATIVE_ARGS = --lef-dir $(FLOW_HOME)/platforms/asap7/lef --max-cells ldpc_engine=2500 \
    --max-cells $(CHECK_DERIVATIVE_DESIGN)=2500 --max-chip-cells-per-level 2500 --max-area ldpc_engine=205.5

hold-cells-derivative:
	@mkdir -p build/checks
	$(PYTHON) scripts/hold_cells.py $(HOLD_ENGINE_LEVEL) \
	    --level $(CHECK_DERIVATIVE_DESIGN)=$(CHECK_DERIVATIVE_RUN)/power/instances.tsv \
	    --def $(CHECK_DERIVATIVE_DESIGN)=$(CHECK_DERIVATIVE_LAYOUT)/final.def $(HOLD_CELL_DERIVATIVE_ARGS) \
	    | tee build/checks/hold_cells_derivative.txt

hold-cell-classes-derivative:
	@mkdir -p build/checks
	@HOLD_LEVEL=top HOLD_DATABASE=$(CHECK_DERIVATIVE_LAYOUT)/final.odb $(PNR) scripts/hold_cell_classes.tcl \
	    > build/checks/hold_cell_classes_derivative.log 2>&1; code=$$?; \
	sed -n '/^hold cells of/,$$p' build/checks/hold_cell_classes_derivative.log; \
	grep -E '^Error' build/checks/hold_cell_classes_derivative.log; exit $$code

engine-boundary-derivative:
	$(derivative_layout)
	$(call engine_boundary,build/checks/engine_boundary_derivative_,$(CHECK_DERIVATIVE_ENV))

spare-reach-derivative: PD_THREADS := 4
spare-reach-derivative:
	@mkdir -p build/checks
	@status=0; $(call spare_reach,top,$(CHECK_DERIVATIVE_LAYOUT)/$(SPARE_STAGE).odb,build/checks/spare_reach_derivative_$(SPARE_STAGE).log); \
	exit $$status

spare-cells-derivative:
	@mkdir -p build/checks
	$(PYTHON) scripts/spare_cells.py $(SPARE_CELL_ARGS) $(if $(SPARE_MAX_USED),--max-used $(SPARE_MAX_USED)) \
	    --level $(CHECK_DERIVATIVE_DESIGN)=$(CHECK_DERIVATIVE_LAYOUT)/$(SPARE_STAGE).def \
	    --run $(CHECK_DERIVATIVE_DESIGN)=$(CHECK_DERIVATIVE_RUN) | tee build/checks/spare_cells_derivative_$(SPARE_STAGE).txt

# FAULT RUNS OF THE DERIVATIVE'S CHECKS
# Flat timing, hold session only: the eight-engine top against an RTL that asks for seven engines must fail
# on the count, and a hand-off without the engine's SPEF on its inputs.
FLAT_FAULT := build/checks/flat_fault
FLAT_FAULTS := engines:flat.engines/func/fast.*8.engine.copies.in.ancud_ldpc,.7.in.the.RTL \
    no_spef:flat.inputs/func/fast.*missing.*no_such_handoff/ldpc_engine.spef

flat-timing-fault:
	@rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	@sed 's/\(parameter *int *ENGINES *= *\)8/\17/' rtl/ancud_ldpc.sv > $(FLAT_FAULT)/ancud_ldpc.sv
	@grep -q 'parameter *int *ENGINES *= *7' $(FLAT_FAULT)/ancud_ldpc.sv || { echo "no ENGINES default in rtl/ancud_ldpc.sv"; exit 1; }
	@for entry in $(FLAT_FAULTS); do \
	    name=$${entry%%:*}; expect=$${entry#*:}; log=$(FLAT_FAULT)/$$name.log; \
	    case $$name in \
	    engines) settings="FLAT_RTL=$(FLAT_FAULT)/ancud_ldpc.sv";; \
	    no_spef) settings="FLAT_ENGINE_SPEF=$(FLAT_FAULT)/no_such_handoff/ldpc_engine.spef";; \
	    esac; \
	    if env $$settings FLAT_REPORT_DIR=$(FLAT_FAULT) SIGNOFF_MODE=func FLAT_CORNER=fast \
	        $(PNR) scripts/flat_timing.tcl > $$log 2>&1; then echo "$$name: flat timing passed a bad input"; exit 1; fi; \
	    grep -qE "^FAIL $$expect" $$log || { echo "$$name: failed, but not with '$$expect'"; tail -5 $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

# The outline: the eight-engine top's placed DEF named as the derivative must fail the eight-engine
# settings, and the derivative's window with the derivative's settings.
OUTLINE_FAULT := build/checks/outline_fault

top-outline-fault: build/pd/top/9_spares.odb
	@rm -rf $(OUTLINE_FAULT) && mkdir -p $(OUTLINE_FAULT)
	@sed 's/^DESIGN ancud_ldpc ;/DESIGN $(CHECK_DERIVATIVE_DESIGN) ;/' build/pd/top/9_spares.def > $(OUTLINE_FAULT)/renamed.def
	@for entry in eight:"FAIL.setup:.*holds.$(CHECK_DERIVATIVE_DESIGN),.the.settings.are.those.of.ancud_ldpc" \
	    derivative:"FAIL.floorplan:aspect.*window.*of.$(CHECK_DERIVATIVE_DESIGN)"; do \
	    name=$${entry%%:*}; expect=$${entry#*:}; log=$(OUTLINE_FAULT)/$$name.log; \
	    settings=""; [ $$name = derivative ] && settings="$(CHECK_DERIVATIVE_SETTINGS)"; \
	    if env $$settings CHECK_LEVEL=top CHECK_PARTS=aspect CHECK_DEF=$(OUTLINE_FAULT)/renamed.def \
	        openroad -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
	        echo "$$name: the outline check passed the eight-engine die as the derivative"; exit 1; fi; \
	    grep -qE "^$$expect" $$log || { echo "$$name: failed, but not with '$$expect'"; grep -E '^(PASS|FAIL)' $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

# The budget: a top run without its layout, the engine's run given as the top, a top run whose power
# leaves out the engines' own and the top of release 1.3 held to 2% must each fail.
IR_BUDGET_FAULT := build/checks/ir_budget_fault
IR_BUDGET_FAULTS := no_layout:ir.engines.*cannot.read no_engines:ir.engines.*0.ldpc_engine \
    no_engine_power:ir.engines.*no.power.of.its.own.run over:ir.total/VSS

ir-budget-fault:
	@rm -rf $(IR_BUDGET_FAULT) && mkdir -p $(IR_BUDGET_FAULT)/no_layout $(IR_BUDGET_FAULT)/no_engine_power
	@ln -s $(abspath $(ECO_TOP_RUN))/report.json $(abspath $(ECO_TOP_RUN))/ir $(IR_BUDGET_FAULT)/no_layout/
	@ln -s $(abspath $(ECO_TOP_RUN))/ir $(abspath $(ECO_TOP_RUN))/layout $(IR_BUDGET_FAULT)/no_engine_power/
	@$(PYTHON) -c "import json, sys; report = json.load(open(sys.argv[1])); report['checks']['power']['notes'] = []; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(ECO_TOP_RUN)/report.json $(IR_BUDGET_FAULT)/no_engine_power/report.json
	@for entry in $(IR_BUDGET_FAULTS); do \
	    name=$${entry%%:*}; expect=$${entry#*:}; log=$(IR_BUDGET_FAULT)/$$name.log; \
	    case $$name in \
	    no_layout) inputs="build/signoff/ldpc_engine $(IR_BUDGET_FAULT)/no_layout";; \
	    no_engine_power) inputs="build/signoff/ldpc_engine $(IR_BUDGET_FAULT)/no_engine_power";; \
	    no_engines) inputs="build/signoff/ldpc_engine build/signoff/ldpc_engine";; \
	    over) inputs="build/signoff/ldpc_engine $(ECO_TOP_RUN) --total 2";; \
	    esac; \
	    if $(PYTHON) scripts/ir_budget.py $$inputs > $$log 2>&1; then echo "$$name: the budget passed a bad input"; exit 1; fi; \
	    grep -qE "^FAIL $$expect" $$log || { echo "$$name: failed, but not with '$$expect'"; cat $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 -E "^FAIL $$expect" $$log)"; \
	done

# The boundary report, in the derivative's settings: a layout folder without the engine's clock file
# and engine views that are not there must each stop it.
BOUNDARY_FAULT := build/checks/engine_boundary_fault

engine-boundary-fault:
	@rm -rf $(BOUNDARY_FAULT) && mkdir -p $(BOUNDARY_FAULT)/no_clock/top $(BOUNDARY_FAULT)/no_views/top
	@for name in no_clock no_views; do \
	    for file in final.odb final.spef engine_clock_fast.tcl; do \
	        ln -s $(abspath build/pd/top)/$$file $(BOUNDARY_FAULT)/$$name/top/; \
	    done; \
	done
	@rm $(BOUNDARY_FAULT)/no_clock/top/engine_clock_fast.tcl
	@for name in no_clock no_views; do \
	    views=$(abspath build/pd/engine); [ $$name = no_views ] && views=$(abspath $(BOUNDARY_FAULT)/no_views); \
	    log=$(BOUNDARY_FAULT)/$$name.log; \
	    if PD_BUILD=$(abspath $(BOUNDARY_FAULT)/$$name) ENGINE_LEF=$$views/ldpc_engine.lef $(CHECK_DERIVATIVE_SETTINGS) \
	        TIMING_CORNER=fast $(PNR) scripts/engine_boundary.tcl > $$log 2>&1; then \
	        echo "$$name: the boundary report ran without its inputs"; exit 1; fi; \
	    grep -q "^earliest data" $$log && { echo "$$name: printed arrivals"; exit 1; }; \
	    echo "$$name: stopped, $$(grep -m1 -iE 'error|cannot|no such' $$log)"; \
	done

# RELEASED TOP OF 1.2
# The eight-engine top of release 1.2 can be held by its rebuilt DEF, byte for byte that release's (the
# value is the DEF's that release 1.3's run of 89a5cd4 rebuilt, c688ba80 in the release record), in
# place of a sign-off run of its own. The fault run changes one byte of a copy.
RELEASED_TOP_DEF := build/pd/top/final.def
RELEASED_TOP_DEF_SHA256 := c688ba80f8dbddde04510605db5c4c3f075e0d66d91b94a06a8643de8ebbb5d7

# $(call released_def,DEF,SHA256,RELEASE)
define released_def
	@test -s $(1) || { echo "FAIL released-def: no DEF $(1)"; exit 1; }
	@actual=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if [ "$$actual" = $(2) ]; then \
	    echo "PASS released-def: $(1) sha256 $$actual, $(3)"; \
	else \
	    echo "FAIL released-def: $(1) sha256 $$actual, $(3) is $(2)"; exit 1; \
	fi
endef

top-released-def:
	$(call released_def,$(RELEASED_TOP_DEF),$(RELEASED_TOP_DEF_SHA256),release 1.2's)

top-released-def-fault:
	@rm -rf build/checks/released_def_fault && mkdir -p build/checks/released_def_fault
	@sed '1s/^\(.\)/\1 /' $(RELEASED_TOP_DEF) > build/checks/released_def_fault/final.def
	@if $(MAKE) --no-print-directory top-released-def RELEASED_TOP_DEF=build/checks/released_def_fault/final.def \
	    > build/checks/released_def_fault/run.log 2>&1; then echo "the check passed a changed DEF"; exit 1; fi
	@grep '^FAIL released-def' build/checks/released_def_fault/run.log

# RELEASED DERIVATIVE OF 1.4
# The six-engine derivative can be held in the same way by its rebuilt DEF, byte for byte the one that
# release 1.4's run of 950f5c7 signed off (9b0a6865 in the release record). The fault run moves one
# component of a copy by one digit, and gives a DEF that is not there.
RELEASED_DERIVATIVE_DEF := build/pd6/top/final.def
RELEASED_DERIVATIVE_DEF_SHA256 := 9b0a68653df70c009ceec0e2dc5363fefcc2ac5ea80fbe9ccfdeedc9a2c5cd81
RELEASED_DERIVATIVE_FAULT ?= build/checks/released_derivative_fault

derivative-released-def:
	$(call released_def,$(RELEASED_DERIVATIVE_DEF),$(RELEASED_DERIVATIVE_DEF_SHA256),release 1.4's)

derivative-released-def-fault:
	@rm -rf $(RELEASED_DERIVATIVE_FAULT) && mkdir -p $(RELEASED_DERIVATIVE_FAULT)
	@$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.index(b"PLACED ( ") + 9; \
	    data[at] = ord("1") if data[at] != ord("1") else ord("2"); open(sys.argv[2], "wb").write(data)' \
	    $(RELEASED_DERIVATIVE_DEF) $(RELEASED_DERIVATIVE_FAULT)/moved.def
	@for name in moved missing; do \
	    log=$(RELEASED_DERIVATIVE_FAULT)/$$name.log; \
	    if $(MAKE) --no-print-directory derivative-released-def RELEASED_DERIVATIVE_DEF=$(RELEASED_DERIVATIVE_FAULT)/$$name.def \
	        > $$log 2>&1; then echo "$$name: the check passed a DEF that is not release 1.4's"; exit 1; fi; \
	    grep -q '^FAIL released-def' $$log || { echo "$$name: failed without a verdict"; cat $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL released-def' $$log)"; \
	done

# SPEED GRADE OF RELEASE 1.5
# The own checks of the 1.1 GHz grade read both of its layouts, its sign-off runs and its RTL from these
# variables, and the engine's netlist, SPEF and views from the grade engine's hand-off. Each recipe reads
# the grade's period first and gives it to every session of the router. As for the derivative, the
# scripts find the layouts under PD_BUILD, so the folders must be named engine and top.
CHECK_GRADE_ENGINE_LAYOUT ?= build/pd_g11/engine
CHECK_GRADE_LAYOUT ?= build/pd_g11/top
CHECK_GRADE_ENGINE_RUN ?= build/signoff/ldpc_engine_g11
CHECK_GRADE_RUN ?= build/signoff/ancud_ldpc_g11
CHECK_GRADE_RTL ?= build/grade/src/rtl/ancud_ldpc.sv
CHECK_GRADE_HANDOFF ?= $(GRADE_ENGINE_HANDOFF)
CHECK_GRADE_ENGINE_VIEWS ?= $(GRADE_VIEW_DIR)
CHECK_GRADE_ENGINE_ENV = PD_BUILD=$(abspath $(dir $(CHECK_GRADE_ENGINE_LAYOUT:%/=%))) ENGINE_DESIGN=ldpc_engine_g11 \
    CORE_PERIOD_PS=$$period
CHECK_GRADE_TOP_ENV = PD_BUILD=$(abspath $(dir $(CHECK_GRADE_LAYOUT:%/=%))) \
    ENGINE_LEF=$(abspath $(CHECK_GRADE_ENGINE_VIEWS))/ldpc_engine_g11.lef TOP_DESIGN=ancud_ldpc_g11 CORE_PERIOD_PS=$$period
GRADE_CHECKS := build/checks/grade

.PHONY: flat-timing-grade vt-share-grade top-outline-grade check-floorplan-grade engine-utilization-grade \
    hold-cell-classes-grade engine-boundary-grade spare-reach-grade spare-cells-grade hold-cells-grade ir-budget-grade \
    flat-timing-grade-fault hold-cells-grade-fault signoff-grade-engine signoff-grade-top derivative-released-def \
    derivative-released-def-fault

define grade_layouts
	@test "$(notdir $(CHECK_GRADE_ENGINE_LAYOUT:%/=%))" = engine || { echo "FAIL: $(CHECK_GRADE_ENGINE_LAYOUT) is not named engine"; exit 1; }
	@test "$(notdir $(CHECK_GRADE_LAYOUT:%/=%))" = top || { echo "FAIL: $(CHECK_GRADE_LAYOUT) is not named top"; exit 1; }
	@for folder in $(CHECK_GRADE_ENGINE_LAYOUT) $(CHECK_GRADE_LAYOUT); do \
	    test -d $$folder || { echo "FAIL: no layout folder $$folder"; exit 1; }; \
	done
endef

# Flat timing of both levels, every engine copy annotated from the hand-off's SPEF.
FLAT_GRADE = FLAT_DESIGN=ancud_ldpc_g11 FLAT_ENGINE_CELL=ldpc_engine_g11 FLAT_RTL=$(CHECK_GRADE_RTL) \
    FLAT_ENGINE_NETLIST=$(CHECK_GRADE_HANDOFF)/ldpc_engine_g11.v FLAT_ENGINE_SPEF=$(CHECK_GRADE_HANDOFF)/ldpc_engine_g11.spef \
    CORE_PERIOD_PS=$$period

flat-timing-grade:
	$(grade_layouts)
	$(call flat_timing,$(GRADE_CHECKS)/flat,$(CHECK_GRADE_LAYOUT),$(FLAT_GRADE),$(GRADE_PERIOD_CHECK);)

vt-share-grade:
	@$(GRADE_PERIOD_CHECK); status=0; \
	$(VT_SHARE) $(CHECK_GRADE_ENGINE_LAYOUT)/final.def || status=1; \
	$(VT_SHARE) $(CHECK_GRADE_LAYOUT)/final.def || status=1; \
	exit $$status

top-outline-grade:
	$(grade_layouts)
	@$(GRADE_PERIOD_CHECK); $(CHECK_GRADE_TOP_ENV) CHECK_LEVEL=top CHECK_PARTS="aspect channels" \
	    CHECK_DEF=$(CHECK_GRADE_LAYOUT)/final.def openroad -no_init -exit scripts/check_floorplan.tcl

# Layers, scan and floorplan of both placed levels with their spares.
check-floorplan-grade:
	$(grade_layouts)
	@mkdir -p $(GRADE_CHECKS)
	@$(GRADE_PERIOD_CHECK); status=0; \
	$(CHECK_GRADE_ENGINE_ENV) CHECK_LEVEL=engine CHECK_DEF=$(CHECK_GRADE_ENGINE_LAYOUT)/9_spares.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(GRADE_CHECKS)/floorplan_engine.log 2>&1 || status=1; \
	$(CHECK_GRADE_TOP_ENV) CHECK_LEVEL=top CHECK_DEF=$(CHECK_GRADE_LAYOUT)/9_spares.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(GRADE_CHECKS)/floorplan_top.log 2>&1 || status=1; \
	grep -hE '^(PASS|FAIL|INFO|PASSED|FAILED)|rror' $(GRADE_CHECKS)/floorplan_engine.log $(GRADE_CHECKS)/floorplan_top.log; \
	exit $$status

# The grade's engine keeps the released outline, so the outline that the INFO line derives from the
# target is only stated, while the placed cells are still held to the target.
engine-utilization-grade:
	$(grade_layouts)
	@$(GRADE_PERIOD_CHECK); status=0; \
	$(CHECK_GRADE_ENGINE_ENV) CHECK_LEVEL=engine CHECK_PARTS=utilization CHECK_DEF=$(CHECK_GRADE_ENGINE_LAYOUT)/9_spares.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	$(CHECK_GRADE_ENGINE_ENV) CHECK_LEVEL=engine CHECK_PARTS=utilization CHECK_STAGE=routed \
	    CHECK_DEF=$(CHECK_GRADE_ENGINE_LAYOUT)/final.def openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	exit $$status

hold-cell-classes-grade:
	$(grade_layouts)
	@mkdir -p $(GRADE_CHECKS)
	@$(GRADE_PERIOD_CHECK); status=0; for level in engine top; do \
	    database=$(CHECK_GRADE_ENGINE_LAYOUT)/final.odb; [ $$level = top ] && database=$(CHECK_GRADE_LAYOUT)/final.odb; \
	    log=$(GRADE_CHECKS)/hold_cell_classes_$$level.log; \
	    HOLD_LEVEL=$$level HOLD_DATABASE=$$database HOLD_ENGINE_CELL=ldpc_engine_g11 CORE_PERIOD_PS=$$period \
	        $(PNR) scripts/hold_cell_classes.tcl > $$log 2>&1 || status=1; \
	    sed -n '/^hold cells of/,$$p' $$log; \
	    grep -E '^Error' $$log; \
	done; exit $$status

engine-boundary-grade:
	$(grade_layouts)
	$(call engine_boundary,$(GRADE_CHECKS)/engine_boundary_,$(CHECK_GRADE_TOP_ENV),$(GRADE_PERIOD_CHECK);)

spare-reach-grade: PD_THREADS := 4
spare-reach-grade:
	$(grade_layouts)
	@mkdir -p $(GRADE_CHECKS)
	@$(GRADE_PERIOD_CHECK); status=0; \
	$(call spare_reach,engine,$(CHECK_GRADE_ENGINE_LAYOUT)/$(SPARE_STAGE).odb,$(GRADE_CHECKS)/spare_reach_engine_$(SPARE_STAGE).log); \
	$(call spare_reach,top,$(CHECK_GRADE_LAYOUT)/$(SPARE_STAGE).odb,$(GRADE_CHECKS)/spare_reach_top_$(SPARE_STAGE).log); \
	exit $$status

spare-cells-grade:
	@mkdir -p $(GRADE_CHECKS)
	@$(GRADE_PERIOD_CHECK); $(PYTHON) scripts/spare_cells.py $(SPARE_CELL_ARGS) $(if $(SPARE_MAX_USED),--max-used $(SPARE_MAX_USED)) \
	    --level ldpc_engine_g11=$(CHECK_GRADE_ENGINE_LAYOUT)/$(SPARE_STAGE).def --run ldpc_engine_g11=$(CHECK_GRADE_ENGINE_RUN) \
	    --level ancud_ldpc_g11=$(CHECK_GRADE_LAYOUT)/$(SPARE_STAGE).def --run ancud_ldpc_g11=$(CHECK_GRADE_RUN) \
	    | tee $(GRADE_CHECKS)/spare_cells_$(SPARE_STAGE).txt

# Release 1.1's limits of 2,500 hold cells a level and 22,500 in the chip. The area limits of the
# released levels are not carried over, since the grade's hold margin is its own.
HOLD_CELL_GRADE_ARGS := --lef-dir $(FLOW_HOME)/platforms/asap7/lef --engine ldpc_engine_g11 --engines 8 \
    --max-cells ldpc_engine_g11=2500 --max-cells ancud_ldpc_g11=2500 --max-chip-cells 22500

hold-cells-grade:
	@mkdir -p $(GRADE_CHECKS)
	@$(GRADE_PERIOD_CHECK); $(PYTHON) scripts/hold_cells.py $(HOLD_CELL_GRADE_ARGS) \
	    --level ldpc_engine_g11=$(CHECK_GRADE_ENGINE_RUN)/power/instances.tsv --def ldpc_engine_g11=$(CHECK_GRADE_ENGINE_LAYOUT)/final.def \
	    --level ancud_ldpc_g11=$(CHECK_GRADE_RUN)/power/instances.tsv --def ancud_ldpc_g11=$(CHECK_GRADE_LAYOUT)/final.def \
	    | tee $(GRADE_CHECKS)/hold_cells.txt

ir-budget-grade:
	@$(GRADE_PERIOD_CHECK); $(PYTHON) scripts/ir_budget.py $(CHECK_GRADE_ENGINE_RUN) $(CHECK_GRADE_RUN) --engine-master ldpc_engine_g11

# FAULT RUNS OF THE GRADE'S CHECKS
# The grade's checks run the released levels' scripts, whose fault runs above cover them. What the grade
# adds is the engine's cell name and the period. Flat timing of the grade's top without the period must
# stop before it times anything, and with the released engine's name it must find no engine copies (hold
# session). The hold-cell classes of the grade's top must stop when given the released engine's name, and
# the hold-cell count must refuse the top of release 1.3 counted as a top of ldpc_engine_g11.
GRADE_FAULT := $(GRADE_CHECKS)/fault
GRADE_FLAT_FAULTS := period:flat.period/func/fast.*ancud_ldpc_g11.needs.its.core.period \
    engine_name:flat.engines/func/fast.*0.engine.copies.in.ancud_ldpc_g11,.8.in.the.RTL

flat-timing-grade-fault:
	$(grade_layouts)
	@rm -rf $(GRADE_FAULT)/flat && mkdir -p $(GRADE_FAULT)/flat
	@$(GRADE_PERIOD_CHECK); for entry in $(GRADE_FLAT_FAULTS); do \
	    name=$${entry%%:*}; expect=$${entry#*:}; log=$(GRADE_FAULT)/flat/$$name.log; \
	    case $$name in \
	    period) settings="$(subst CORE_PERIOD_PS=$$period,,$(FLAT_GRADE))";; \
	    engine_name) settings="$(FLAT_GRADE) FLAT_ENGINE_CELL=ldpc_engine";; \
	    esac; \
	    if env -u CORE_PERIOD_PS $$settings FLAT_TOP_NETLIST=$(CHECK_GRADE_LAYOUT)/final.v FLAT_TOP_SPEF=$(CHECK_GRADE_LAYOUT)/final.spef \
	        FLAT_REPORT_DIR=$(GRADE_FAULT)/flat SIGNOFF_MODE=func FLAT_CORNER=fast $(PNR) scripts/flat_timing.tcl > $$log 2>&1; then \
	        echo "$$name: flat timing passed a bad input"; exit 1; fi; \
	    grep -qE "^FAIL $$expect" $$log || { echo "$$name: failed, but not with '$$expect'"; tail -5 $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

hold-cells-grade-fault:
	$(grade_layouts)
	@rm -rf $(GRADE_FAULT)/hold && mkdir -p $(GRADE_FAULT)/hold
	@$(GRADE_PERIOD_CHECK); log=$(GRADE_FAULT)/hold/classes.log; \
	if HOLD_LEVEL=top HOLD_DATABASE=$(CHECK_GRADE_LAYOUT)/final.odb CORE_PERIOD_PS=$$period $(PNR) scripts/hold_cell_classes.tcl \
	    > $$log 2>&1; then echo "classes: the grade's top passed under the released engine's name"; exit 1; fi; \
	grep -q "places no ldpc_engine$$" $$log || { echo "classes: failed for another cause"; tail -5 $$log; exit 1; }; \
	echo "classes: $$(grep -m1 'places no' $$log)"
	@log=$(GRADE_FAULT)/hold/count.log; \
	if $(PYTHON) scripts/hold_cells.py $(HOLD_ENGINE_LEVEL) --level ancud_ldpc=$(ECO_TOP_RUN)/power/instances.tsv \
	    --def ancud_ldpc=$(ECO_TOP_LAYOUT)/final.def $(HOLD_CELL_GRADE_ARGS) > $$log 2>&1; then \
	    echo "count: the top of release 1.3 passed as a top of ldpc_engine_g11"; exit 1; fi; \
	grep -q "^FAIL hold-cells ancud_ldpc: cell ldpc_engine of .* is in no kit LEF" $$log \
	    || { echo "count: failed for another cause"; cat $$log; exit 1; }; \
	echo "count: $$(grep -m1 '^FAIL' $$log)"

# PEAK MEMORY
# A command that fails must keep its exit code and one killed by a signal must give 128 and the signal,
# both with a record; a grandchild's gigabyte must count in its tree; a command that cannot start gives
# 127 and a record that the table refuses. A process table with entries that cannot be read or that
# have gone (a stand-in folder into which the command links its own entry) must still give the peak.
# A machine whose used memory stands at 96% of MemTotal in a stand-in meminfo must fail the table, while
# the records of the real machine pass it.
MEMORY_FAULT ?= build/checks/memory_fault
PEAK_MEMORY := $(PYTHON) scripts/peak_memory.py

peak-memory-fault:
	@rm -rf $(MEMORY_FAULT) && mkdir -p $(MEMORY_FAULT)/proc/4000001/stat $(MEMORY_FAULT)/proc/4000002 $(MEMORY_FAULT)/proc/4000003
	@echo "4000002 (garbled" > $(MEMORY_FAULT)/proc/4000002/stat
	@ln -s /proc/meminfo $(MEMORY_FAULT)/proc/meminfo
	@$(PEAK_MEMORY) run --out $(MEMORY_FAULT)/failing.txt -- \
	    $(PYTHON) -c "import subprocess, sys; sys.exit(subprocess.call(['$(PYTHON)', '-c', \
	    'import time; block = bytearray(1 << 30); time.sleep(5)']) + 3)"; code=$$?; \
	    [ $$code -eq 3 ] || { echo "failing: exit $$code, not 3"; exit 1; }; \
	    grep -qx 'exit 3' $(MEMORY_FAULT)/failing.txt || { echo "failing: the record has no exit 3"; exit 1; }; \
	    awk '$$1 == "peak_gb" && $$2 >= 1.07 { found = 1 } END { exit !found }' $(MEMORY_FAULT)/failing.txt \
	        || { echo "failing: the grandchild's gigabyte is not in the peak"; cat $(MEMORY_FAULT)/failing.txt; exit 1; }; \
	    echo "failing: exit 3, $$(grep '^peak_gb' $(MEMORY_FAULT)/failing.txt)"
	@$(PEAK_MEMORY) run --out $(MEMORY_FAULT)/killed.txt -- sh -c 'kill -TERM $$$$'; code=$$?; \
	    [ $$code -eq 143 ] && grep -qx 'exit 143' $(MEMORY_FAULT)/killed.txt || { echo "killed: exit $$code, not 143"; exit 1; }; \
	    echo "killed: exit 143"
	@$(PEAK_MEMORY) run --out $(MEMORY_FAULT)/missing.txt -- $(MEMORY_FAULT)/no_such_command; code=$$?; \
	    [ $$code -eq 127 ] || { echo "missing: exit $$code, not 127"; exit 1; }; \
	    if $(PEAK_MEMORY) table $(MEMORY_FAULT)/missing.txt > $(MEMORY_FAULT)/missing.log 2>&1; then \
	        echo "missing: the table took a record without a peak"; exit 1; fi; \
	    echo "missing: exit 127, $$(grep -m1 '^FAIL' $(MEMORY_FAULT)/missing.log)"
	@$(PEAK_MEMORY) run --proc $(MEMORY_FAULT)/proc --out $(MEMORY_FAULT)/unreadable.txt -- \
	    sh -c 'ln -s /proc/$$$$ $(MEMORY_FAULT)/proc/$$$$; sleep 5; rm $(MEMORY_FAULT)/proc/$$$$'; code=$$?; \
	    [ $$code -eq 0 ] || { echo "unreadable: exit $$code"; exit 1; }; \
	    awk '$$1 == "peak_gb" && $$2 > 0 { peak = 1 } $$1 == "entries" && $$3 > 0 && $$5 > 0 { both = 1 } \
	        END { exit !(peak && both) }' FS='[ ,]+' $(MEMORY_FAULT)/unreadable.txt \
	        || { echo "unreadable: no peak, or the entries were not counted"; cat $(MEMORY_FAULT)/unreadable.txt; exit 1; }; \
	    echo "unreadable: $$(grep -E '^(peak_gb|entries)' $(MEMORY_FAULT)/unreadable.txt | tr '\n' ' ')"
	@mkdir -p $(MEMORY_FAULT)/full_proc && printf 'MemTotal: 50000000 kB\nMemAvailable: 2000000 kB\n' > $(MEMORY_FAULT)/full_proc/meminfo
	@$(PEAK_MEMORY) run --proc $(MEMORY_FAULT)/full_proc --out $(MEMORY_FAULT)/full.txt -- \
	    sh -c 'ln -s /proc/$$$$ $(MEMORY_FAULT)/full_proc/$$$$; sleep 3; rm $(MEMORY_FAULT)/full_proc/$$$$' || exit 1; \
	    $(PEAK_MEMORY) table $(MEMORY_FAULT)/failing.txt $(MEMORY_FAULT)/unreadable.txt > $(MEMORY_FAULT)/real.log 2>&1 \
	        || { echo "full: the table failed the real machine's records"; cat $(MEMORY_FAULT)/real.log; exit 1; }; \
	    if $(PEAK_MEMORY) table $(MEMORY_FAULT)/failing.txt $(MEMORY_FAULT)/full.txt > $(MEMORY_FAULT)/full.log 2>&1; then \
	        echo "full: the table passed a step at 96% of the machine's memory"; exit 1; fi; \
	    grep -q '^FAIL memory: full took the machine to 96.0% of its memory' $(MEMORY_FAULT)/full.log \
	        || { echo "full: failed for another cause"; cat $(MEMORY_FAULT)/full.log; exit 1; }; \
	    echo "full: $$(grep -m1 '^FAIL' $(MEMORY_FAULT)/full.log)"

# SIGN-OFF FIGURES
# Every figure of the sign-off runs of the release (the engine, the top of release 1.4.1 and the
# derivative) into runs/signoff.csv, which is committed after a release run. A design without a run in
# this release keeps its rows as they were: the released top of 1.2, the top of 1.3 and both levels of the
# 1.1 GHz grade.
signoff-figures:
	$(PYTHON) scripts/signoff_figures.py build/signoff/ldpc_engine/report.json --keep ancud_ldpc --keep ancud_ldpc-eco \
	    build/signoff/ancud_ldpc_fix/report.json $(CHECK_DERIVATIVE_RUN)/report.json \
	    --keep ancud_ldpc_g11 --keep ldpc_engine_g11 --out runs/signoff.csv

# SIGN-OFF
# Each level runs with the release bars, and only SIGNOFF PASS passes here, since an open item leaves
# the design unsigned. The verdict line goes on with the design's name. The log stays outside the
# output folder, which every run empties.
# The eight-engine top's sign-off runs on TOP_SIGNOFF_JOBS cores and the derivative's on
# DERIVATIVE_SIGNOFF_JOBS. The eight-engine top's took the machine to 50.45 of its 50.68 GB at 8 cores
# in release 1.4 and to 47.8 GB (94.4%) at 4 (runs/top_fix.rst); the derivative's peaked at 40.5 GB at
# 8. The command takes a core count only for a whole run, not for one check.
TOP_SIGNOFF_JOBS ?= 4
DERIVATIVE_SIGNOFF_JOBS ?= 8

# $(call signoff_release,CONFIG,NAME,OPTIONS,START)
define signoff_release
	@mkdir -p build/checks
	$(4) signoff run $(1) --release $(3) --out build/signoff/$(2) 2>&1 | tee build/checks/signoff_$(2).log; \
	    tail -1 build/checks/signoff_$(2).log | grep -qE '^SIGNOFF PASS( |$$)'
endef

signoff-engine:
	$(call signoff_release,signoff/ldpc_engine.toml,ldpc_engine)

signoff-top:
	$(call signoff_release,signoff/ancud_ldpc.toml,ancud_ldpc,-j $(TOP_SIGNOFF_JOBS))

# The top of release 1.3 against the released top, with its own configuration.
signoff-top-eco:
	$(call signoff_release,signoff/ancud_ldpc_eco.toml,ancud_ldpc_eco,-j $(TOP_SIGNOFF_JOBS))

# The six-engine derivative, which reads the engine from its hand-off.
signoff-derivative:
	$(call signoff_release,signoff/ancud_ldpc6.toml,ancud_ldpc6,-j $(DERIVATIVE_SIGNOFF_JOBS))

# The grade's levels, each with the period of its configuration. The top reads the engine from the grade
# engine's hand-off.
signoff-grade-engine:
	$(call signoff_release,signoff/ldpc_engine_g11.toml,ldpc_engine_g11,,$(GRADE_PERIOD_CHECK); CORE_PERIOD_PS=$$period)

signoff-grade-top:
	$(call signoff_release,signoff/ancud_ldpc_g11.toml,ancud_ldpc_g11,-j $(TOP_SIGNOFF_JOBS),$(GRADE_PERIOD_CHECK); CORE_PERIOD_PS=$$period)

# RELEASE RUN
# Every delivered level from the sources to GDS, the sign-off runs and the own checks: the engine, the
# eight-engine top of release 1.4.1 and the six-engine derivative. A top's sign-off takes most of the
# machine's memory, so it never runs beside another top's sign-off or beside a top layout, only beside a
# lane of light own checks. The engine's sign-off and its hand-off may run beside a top layout.
# The released top of 1.2 and its metal-only ECO of release 1.3, and the 1.1 GHz grade, are not part of
# this run (README, Releases).

# Own checks by what they read, each with the steps whose results it needs.
RTL_STEPS := fix-sources-fault fix-bench-fault:fix-sources fix-cfg-after-core-reset:fix-sources fix-mutants:fix-sources \
    fix-reset-4state:fix-sources \
    derivative-reset-4state:derivative-sources derivative-range-proof:derivative-sources
FIX_LAYOUT_STEPS := flat-timing-fix:route-top-fix engine-utilization:route-engine vt-share-fix:route-top-fix \
    top-outline-fix:route-top-fix hold-cell-classes-fix:route-top-fix engine-boundary-fix:route-top-fix \
    spare-reach-fix:route-top-fix
FIX_RUN_STEPS := ir-budget-fix:signoff-engine,signoff-top-fix hold-cells-fix:signoff-engine,signoff-top-fix \
    spare-cells-fix:signoff-engine,signoff-top-fix
DERIVATIVE_LAYOUT_STEPS := flat-timing-derivative:route-derivative vt-share-derivative:route-derivative \
    top-outline-derivative:route-derivative check-floorplan-derivative:route-derivative \
    hold-cell-classes-derivative:route-derivative engine-boundary-derivative:route-derivative \
    spare-reach-derivative:route-derivative
# The netlist simulations of six or eight engines build models of several GB, so they run beside a layout
# or on their own, never beside a top's sign-off.
FIX_NETLIST_STEPS := scan-flush-fix:route-engine,route-top-fix fix-reset-4state-netlist:route-top-fix
DERIVATIVE_NETLIST_STEPS := scan-flush-derivative:route-derivative derivative-reset-4state-netlist:route-derivative
DERIVATIVE_RUN_STEPS := ir-budget-derivative:signoff-engine,signoff-derivative \
    hold-cells-derivative:signoff-engine,signoff-derivative spare-cells-derivative:signoff-derivative

# $(call lane,STEPS): steps that run one after another
lane = $(subst $(space),>,$(strip $(1)))

# GROUPS
# The groups run one after another, and the lanes of a group (joined by +) side by side. The engine is
# laid out beside the RTL checks. Its sign-off, hand-off and the derivative's layout, which reads that
# hand-off, run beside the top's layout and its checks. The top sign-offs follow one at a time, the
# top's checks of its run beside the derivative's sign-off.
ENGINE_LAYOUT_GROUP := $(call lane,route-engine views-engine:route-engine engine-released:route-engine)+$(call lane,$(RTL_STEPS))
TOP_LAYOUT_GROUP := $(call lane,route-top-fix:views-engine $(FIX_LAYOUT_STEPS) $(FIX_NETLIST_STEPS))+$(call lane, \
    signoff-engine:views-engine handoff-engine:signoff-engine route-derivative:handoff-engine $(DERIVATIVE_LAYOUT_STEPS) \
    $(DERIVATIVE_NETLIST_STEPS))
DERIVATIVE_SIGNOFF_GROUP := signoff-derivative:route-derivative,signoff-engine+$(call lane,$(FIX_RUN_STEPS))

SIGNOFF_STEPS = $(call lane,views fix-sources derivative-sources) $(ENGINE_LAYOUT_GROUP) $(TOP_LAYOUT_GROUP) \
    signoff-top-fix:route-top-fix,signoff-engine $(DERIVATIVE_SIGNOFF_GROUP) $(call lane,$(DERIVATIVE_RUN_STEPS))

# Each step runs under the memory recorder, even when an earlier one failed, unless it needs the result of
# a step that did not pass. A group of one lane shows its output, the lanes of a larger group write to
# their steps' logs. At the end come the steps' results and the schedule with each step's start, end,
# peak memory and the machine's highest share of MemTotal (build/checks/signoff_schedule.txt). The target
# fails if a step failed or was left out, if a step's memory is unknown, or if any sample of the machine's
# used memory reached SIGNOFF_MEMORY_LIMIT percent of MemTotal.
SIGNOFF_RESULTS := build/checks/steps
SIGNOFF_MEMORY := build/checks/memory

# The speed grade's release asks for the machine under 90% at every sample. The eight-engine top's
# sign-off alone takes it to 94.4% at 4 cores, in its first ten minutes, where its layout and netlist
# checks run side by side (runs/top_fix.rst), so the run holds 98%, against running out of memory, and
# the 90% target stays open (README, Open items).
SIGNOFF_MEMORY_LIMIT ?= 98

# A dry run (make -n signoff) runs the lines that call make, so it only lists the groups and stops, to
# avoid writing results and records for steps that print their commands.
signoff_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff:
	@rm -rf $(SIGNOFF_RESULTS) $(SIGNOFF_MEMORY) && mkdir -p $(SIGNOFF_RESULTS) $(SIGNOFF_MEMORY)
	@$(if $(signoff_dry_run),printf 'group %s\n' $(foreach group,$(SIGNOFF_STEPS),'$(group)'); exit 0;) \
	run_lane() { \
	    for entry in $$(echo "$$1" | tr '>' ' '); do \
	        step=$${entry%%:*}; blocked=""; log=build/checks/step_$$step.log; \
	        case $$entry in *:*) \
	            for need in $$(echo $${entry#*:} | tr , ' '); do \
	                grep -qx pass $(SIGNOFF_RESULTS)/$$need 2>/dev/null || blocked="$$blocked $$need"; \
	            done;; \
	        esac; \
	        if [ -n "$$blocked" ]; then \
	            echo "not run, needs$$blocked" > $(SIGNOFF_RESULTS)/$$step; \
	            printf 'step %s\nstatus not run, needs%s\n' $$step "$$blocked" > $(SIGNOFF_MEMORY)/$$step.txt; \
	            echo "=== $$step: not run, needs$$blocked"; continue; \
	        fi; \
	        echo "=== $$step ($$(date +%T))"; \
	        if [ "$$2" = alone ]; then \
	            $(PEAK_MEMORY) run --out $(SIGNOFF_MEMORY)/$$step.txt -- $(MAKE) --no-print-directory $$step 2>&1 | tee $$log; \
	        else \
	            $(PEAK_MEMORY) run --out $(SIGNOFF_MEMORY)/$$step.txt -- $(MAKE) --no-print-directory $$step > $$log 2>&1; \
	        fi; \
	        if [ $$? -eq 0 ]; then echo pass; else echo FAIL; fi > $(SIGNOFF_RESULTS)/$$step; \
	        echo "=== $$step: $$(cat $(SIGNOFF_RESULTS)/$$step) ($$(date +%T)), log $$log"; \
	        [ "$$2" = alone ] || tail -3 $$log; \
	    done; \
	}; \
	for group in $(foreach group,$(SIGNOFF_STEPS),'$(group)'); do \
	    lanes=$$(echo "$$group" | tr + ' '); \
	    if [ $$(echo $$lanes | wc -w) -eq 1 ]; then run_lane "$$lanes" alone; continue; fi; \
	    pids=""; \
	    for lane in $$lanes; do run_lane "$$lane" & pids="$$pids $$!"; done; \
	    wait $$pids; \
	done; \
	for entry in $(subst >, ,$(subst +, ,$(SIGNOFF_STEPS))); do \
	    step=$${entry%%:*}; echo "$$step: $$(cat $(SIGNOFF_RESULTS)/$$step 2>/dev/null || echo 'FAIL, no result')"; \
	done > build/checks/signoff_steps.txt; \
	echo "=== steps"; cat build/checks/signoff_steps.txt; \
	echo "=== schedule"; $(PEAK_MEMORY) table $(SIGNOFF_MEMORY)/*.txt --limit $(SIGNOFF_MEMORY_LIMIT) --out build/checks/signoff_schedule.txt; table=$$?; \
	! grep -qv ': pass$$' build/checks/signoff_steps.txt && [ $$table -eq 0 ]
