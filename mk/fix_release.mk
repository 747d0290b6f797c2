.PHONY: flat-timing-fix vt-share-fix top-outline-fix hold-cell-classes-fix engine-boundary-fix spare-reach-fix \
    scan-flush-fix fix-reset-4state-netlist ir-budget-fix hold-cells-fix spare-cells-fix signoff-top-fix

# OWN CHECKS OF THE RELEASE 1.4.1 TOP
# The released top's checks on the layout in build/pd_fix and on its own sign-off run.
FIX_TOP_LAYOUT := build/pd_fix/top
FIX_TOP_RUN := build/signoff/ancud_ldpc_fix

flat-timing-fix:
	$(call flat_timing,build/checks/flat_fix,$(FIX_TOP_LAYOUT))

vt-share-fix:
	@status=0; \
	$(VT_SHARE) build/pd/engine/final.def || status=1; \
	$(VT_SHARE) $(FIX_TOP_LAYOUT)/final.def || status=1; \
	exit $$status

# The check reads the engine's abstract from the layout's own folder.
top-outline-fix:
	$(FIX_ENV) CHECK_LEVEL=top CHECK_PARTS="aspect channels" CHECK_DEF=$(FIX_TOP_LAYOUT)/final.def \
	    openroad -no_init -exit scripts/check_floorplan.tcl

hold-cell-classes-fix:
	@mkdir -p build/checks
	@status=0; \
	HOLD_LEVEL=engine $(PNR) scripts/hold_cell_classes.tcl > build/checks/hold_cell_classes_engine.log 2>&1 || status=1; \
	HOLD_LEVEL=top HOLD_DATABASE=$(FIX_TOP_LAYOUT)/final.odb $(PNR) scripts/hold_cell_classes.tcl \
	    > build/checks/hold_cell_classes_fix.log 2>&1 || status=1; \
	for log in build/checks/hold_cell_classes_engine.log build/checks/hold_cell_classes_fix.log; do \
	    sed -n '/^hold cells of/,$$p' $$log; grep -E '^Error' $$log; \
	done; exit $$status

engine-boundary-fix:
	$(call engine_boundary,build/checks/engine_boundary_fix_,$(FIX_ENV))

spare-reach-fix: PD_THREADS := 4
spare-reach-fix:
	@mkdir -p build/checks
	@status=0; \
	$(call spare_reach,engine,build/pd/engine/final.odb,build/checks/spare_reach_engine_final.log); \
	$(call spare_reach,top,$(FIX_TOP_LAYOUT)/final.odb,build/checks/spare_reach_top_fix.log); \
	exit $$status

# The chains of the routed top and engine netlists, in a folder of their own.
scan-flush-fix:
	$(MAKE) --no-print-directory VERIF=build/verif_fix SCAN_TOP_NETLIST=$(FIX_TOP_LAYOUT)/final.v \
	    SCAN_ENGINE_NETLIST=build/pd/engine/final.v scan-flush-top

# The four-state reset runs on the routed top's netlist, with the engine as RTL and the kit's cell models.
FIX_ENGINE_RTL = $(filter $(addprefix $(FIX_SRC)/,$(ENGINE_RTL)),$(FIX_RTL_FILES))
FIX_NETLIST_RESET_DIR := $(FIX_BUILD)/reset_netlist

fix-reset-4state-netlist: $(FIX_SRC)/applied
	@test -s $(FIX_TOP_LAYOUT)/final.v || { echo "no top netlist $(FIX_TOP_LAYOUT)/final.v"; exit 1; }
	rm -rf $(FIX_NETLIST_RESET_DIR) && mkdir -p $(FIX_NETLIST_RESET_DIR)
	cp $(FIX_TOP_LAYOUT)/final.v $(FIX_NETLIST_RESET_DIR)/top.v
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $(FIX_NETLIST_RESET_DIR)/cells \
	    --skip ICGx1_ASAP7_75t_L $(FIX_NETLIST_RESET_DIR)/top.v
	printf '%s\n' $(FIX_NETLIST_RESET_DIR)/top.v $(FIX_ENGINE_RTL) $(FIX_NETLIST_RESET_DIR)/cells/*.v $(FIX_MODELS) \
	    $(FIX_SRC)/tb/tb_reset_4state.sv > $(FIX_NETLIST_RESET_DIR)/files.f
	@echo "netlist $(FIX_TOP_LAYOUT)/final.v, sha256 $$(sha256sum < $(FIX_NETLIST_RESET_DIR)/top.v | cut -c1-16)"
	@status=0; for test in $(RESET_TESTS); do \
	    log=$(FIX_NETLIST_RESET_DIR)/$$test.log; \
	    $(call simulate_netlist,$(FIX_NETLIST_RESET_DIR)/files.f,tb_reset_4state,$$log,+test=$$test,RESET_NETLIST); code=$$?; \
	    last=$$(grep -v '^ *Time:' $$log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    grep '^FIGURE' $$log | tr '\n' ' '; echo; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status

# FROM THE SIGN-OFF RUNS
ir-budget-fix:
	$(PYTHON) scripts/ir_budget.py build/signoff/ldpc_engine $(FIX_TOP_RUN)

hold-cells-fix:
	@mkdir -p build/checks
	$(PYTHON) scripts/hold_cells.py $(HOLD_ENGINE_LEVEL) --level ancud_ldpc=$(FIX_TOP_RUN)/power/instances.tsv \
	    --def ancud_ldpc=$(FIX_TOP_LAYOUT)/final.def $(HOLD_CELL_ARGS) | tee build/checks/hold_cells_fix.txt

# A new layout uses no spare.
spare-cells-fix:
	@mkdir -p build/checks
	$(PYTHON) scripts/spare_cells.py $(SPARE_CELL_ARGS) --max-used 0 \
	    --level ldpc_engine=build/pd/engine/final.def --run ldpc_engine=build/signoff/ldpc_engine \
	    --level ancud_ldpc=$(FIX_TOP_LAYOUT)/final.def --run ancud_ldpc=$(FIX_TOP_RUN) | tee build/checks/spare_cells_fix.txt

# SIGN-OFF
signoff-top-fix: build/pd/top/ldpc_engine.lef
	$(call signoff_release,signoff/ancud_ldpc_fix.toml,ancud_ldpc_fix,-j $(TOP_SIGNOFF_JOBS))
