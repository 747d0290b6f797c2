.PHONY: flat-timing flat-timing-eco engine-utilization vt-share-final top-outline ir-budget ir-budget-eco ir-maps ir-maps-fault hold-cells hold-cells-fault hold-cell-classes \
    hold-cell-classes-fault engine-boundary spare-reach spare-reach-placed spare-reach-fault spare-cells spare-cells-placed \
    spare-cells-fault signoff-figures signoff-engine signoff-top signoff-top-eco signoff vt-share-eco vt-share-fault \
    check-floorplan-fault hold-cells-eco hold-cell-classes-eco spare-reach-eco spare-cells-eco

# FLAT TIMING
# Both levels' routed netlists with every engine copy annotated from the engine's SPEF, setup at the slow
# corner and hold at the fast one, one session a mode and corner. A session passes only when the router
# exits 0 and the script prints its PASSED line.
FLAT_SESSIONS := func/slow func/fast shift/slow shift/fast

# $(call flat_timing,LOG_DIR,TOP_LAYOUT)
define flat_timing
	@mkdir -p $(1)
	@status=0; for session in $(FLAT_SESSIONS); do \
	    mode=$${session%/*}; corner=$${session#*/}; log=$(1)/$${mode}_$$corner.log; \
	    FLAT_TOP_NETLIST=$(2)/final.v FLAT_TOP_SPEF=$(2)/final.spef \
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

ir-maps:
	@mkdir -p build/ir_maps
	$(PYTHON) -c "import matplotlib" 2>/dev/null || $(PYTHON) -m pip install --quiet matplotlib
	$(PYTHON) scripts/ir_map.py $(IR_MAP_ENGINE) $(IR_MAP_TOP) --out doc/images \
	    --engine-run "$(IR_MAP_ENGINE_RUN)" --top-run "$(IR_MAP_TOP_RUN)" \
	    --engine-tag "$(IR_MAP_ENGINE_TAG)" --top-tag "$(IR_MAP_TOP_TAG)" | tee build/ir_maps/ir_maps.log

# Bad copies of the engine's run, each with one file missing or spoilt. Every one must fail with its own
# message.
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

# ENGINE COLUMN INPUTS
# Earliest arrival of the top's data at the engines' ld_ and ctl_ inputs, from the engines' early mean
# clock arrival, at FF and SS on the routed top (doc/integration.rst, Hold budget).
engine-boundary:
	@mkdir -p build/checks
	@for corner in fast slow; do \
	    TIMING_CORNER=$$corner $(PNR) scripts/engine_boundary.tcl > build/checks/engine_boundary_$$corner.log 2>&1 \
	        || { tail -5 build/checks/engine_boundary_$$corner.log; exit 1; }; \
	    sed -n '/^earliest data/,$$p' build/checks/engine_boundary_$$corner.log; \
	done

# HOLD CELLS
# Counted by instance name in both sign-off runs' power tables, with the kit's cell sizes. The limits are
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
# must the real table with the engine's DEF from before the spares went in.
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

# SIGN-OFF FIGURES
# Every figure of the three sign-off runs (engine, released top, top of release 1.3) into runs/signoff.csv,
# which is committed after a release run.
signoff-figures:
	$(PYTHON) scripts/signoff_figures.py build/signoff/ldpc_engine/report.json build/signoff/ancud_ldpc/report.json \
	    build/signoff/ancud_ldpc_eco/report.json --out runs/signoff.csv

# SIGN-OFF
# Each level runs with the release bars, and only SIGNOFF PASS passes here, since an open item leaves
# the design unsigned. The verdict line goes on with the design's name. The log stays outside the
# output folder, which every run empties.
signoff-engine:
	@mkdir -p build/checks
	signoff run signoff/ldpc_engine.toml --release --out build/signoff/ldpc_engine 2>&1 | tee build/checks/signoff_ldpc_engine.log; \
	    tail -1 build/checks/signoff_ldpc_engine.log | grep -qE '^SIGNOFF PASS( |$$)'

signoff-top:
	@mkdir -p build/checks
	signoff run signoff/ancud_ldpc.toml --release --out build/signoff/ancud_ldpc 2>&1 | tee build/checks/signoff_ancud_ldpc.log; \
	    tail -1 build/checks/signoff_ancud_ldpc.log | grep -qE '^SIGNOFF PASS( |$$)'

# The top of release 1.3 against the released top, with its own configuration.
signoff-top-eco:
	@mkdir -p build/checks
	signoff run signoff/ancud_ldpc_eco.toml --release --out build/signoff/ancud_ldpc_eco 2>&1 | tee build/checks/signoff_ancud_ldpc_eco.log; \
	    tail -1 build/checks/signoff_ancud_ldpc_eco.log | grep -qE '^SIGNOFF PASS( |$$)'

# The top of release 1.3: its layout against the released one, the proof of the patch on its netlist,
# flat timing with the engines, the own checks on its layout and sign-off run, the scan shift through the
# changed chain and the reset tests on the patched RTL and on its netlist.
ECO_SIGNOFF_STEPS := eco-compare:route-top-eco eco-proof:route-top-eco flat-timing-eco:route-top-eco \
    vt-share-eco:route-top-eco ir-budget-eco:signoff-top-eco hold-cells-eco:signoff-top-eco \
    hold-cell-classes-eco:route-top-eco scan-flush-top-eco:route-engine,route-top-eco \
    spare-reach-eco:route-top-eco spare-cells-eco:signoff-top-eco eco-mutants eco-reset-4state \
    eco-reset-4state-netlist:route-top-eco

# Every level from the sources to GDS, both sign-off runs and the own checks. Each step runs even when an
# earlier one failed, unless it needs the result of a failed step (the names after the colon); the
# target fails at the end if any step failed or was left out. Steps joined by + run side by side, each
# with its own log under build/checks: the engine's sign-off beside the top's layout, and the released top's sign-off
# beside the ECO stage of release 1.3.
SIGNOFF_STEPS := route-engine views-engine:route-engine \
    signoff-engine:route-engine+route-top:views-engine signoff-top:route-top+route-top-eco:route-top \
    signoff-top-eco:route-top-eco,signoff-engine \
    flat-timing:route-engine,route-top engine-utilization:route-engine vt-share-final:route-engine,route-top \
    top-outline:route-top ir-budget hold-cells hold-cell-classes:route-engine,route-top \
    engine-boundary:route-top scan-flush:route-engine,route-top spare-reach:route-engine,route-top \
    spare-cells:route-engine,route-top \
    $(ECO_SIGNOFF_STEPS)

signoff:
	@mkdir -p build/checks
	@failed=""; summary=build/checks/signoff_steps.txt; : > $$summary; \
	for group in $(SIGNOFF_STEPS); do \
	    pids=""; steps=""; \
	    for entry in $$(echo $$group | tr + ' '); do \
	        step=$${entry%%:*}; needs=""; \
	        case $$entry in *:*) needs=$$(echo $${entry#*:} | tr , ' ');; esac; \
	        blocked=""; \
	        for need in $$needs; do case " $$failed " in *" $$need "*) blocked="$$blocked $$need";; esac; done; \
	        if [ -n "$$blocked" ]; then \
	            echo "$$step: not run, needs$$blocked" >> $$summary; failed="$$failed $$step"; continue; \
	        fi; \
	        echo "=== $$step ($$(date +%T))"; \
	        case $$group in \
	        *+*) $(MAKE) --no-print-directory $$step > build/checks/step_$$step.log 2>&1 & \
	             pids="$$pids $$!"; steps="$$steps $$step";; \
	        *) if $(MAKE) --no-print-directory $$step; then \
	               echo "$$step: pass" >> $$summary; \
	           else \
	               echo "$$step: FAIL" >> $$summary; failed="$$failed $$step"; \
	           fi;; \
	        esac; \
	    done; \
	    set -- $$steps; \
	    for pid in $$pids; do \
	        step=$$1; shift; \
	        if wait $$pid; then \
	            echo "$$step: pass" >> $$summary; \
	        else \
	            echo "$$step: FAIL" >> $$summary; failed="$$failed $$step"; \
	        fi; \
	        echo "=== $$step ended ($$(date +%T)), log build/checks/step_$$step.log"; tail -3 build/checks/step_$$step.log; \
	    done; \
	done; \
	echo "=== steps"; cat $$summary; \
	test -z "$$failed"
