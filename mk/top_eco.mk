.PHONY: route-top-eco eco-patch eco-proof eco-proof-fault eco-compare eco-compare-fault image-top-eco

# RELEASE 1.3 ECO ON THE ROUTED TOP
# The patch is derived from the released top's netlist and the netlist synthesized from the changed RTL,
# mapped onto the budget unit's spares in metal alone, and written to build/pd/top_eco; the released top
# is read, never written. Each step is keyed by the content of its inputs, like the layout stages.
ECO_BASE := build/pd/top
ECO_DIR := build/pd/top_eco
ECO_SYNTH := build/synth/ancud_ldpc_eco/synth.v
ECO_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef
ECO_HELD_LAYERS := V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
ECO_SCRIPTS := scripts/eco_patch.py scripts/eco_compare.py scripts/scan_chains.py

# PATCH
# Registers pair by name; the changed next states get one cut each, mapped onto the cluster's spare
# types, and the patched base netlist is proved equal to the new one over the budget unit's registers.
$(ECO_DIR)/patch.key: $(ECO_BASE)/final.v $(ECO_BASE)/final.def $(ECO_SYNTH) $(ECO_SCRIPTS) flow/common/spares.tcl FORCE
	$(content_key)

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/patch.key
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py derive --base $(ECO_BASE)/final.v --eco $(ECO_SYNTH) --def $(ECO_BASE)/final.def \
	    --tech-lef $(ECO_TECH_LEF) --out $(@D) > $(ECO_DIR)/patch.log 2>&1 || { tail -20 $(ECO_DIR)/patch.log; exit 1; }
	grep -E "^(registers|  new|observation|  changed|.*: D =|cut chosen|spares of|PASS|FAIL)" $(@D)/derive.log

eco-patch: $(ECO_DIR)/patch/patch.tcl

# LAYOUT

$(ECO_DIR)/22_eco.key: $(ECO_DIR)/patch/patch.tcl $(ECO_BASE)/final.odb flow/top/22_eco.tcl flow/top/settings.tcl \
    $(STAGE_COMMON_SCRIPTS) flow/common/eco_patch.tcl flow/common/spare_eco.tcl $(LAYOUT_TOOL_FILES) $(ECO_TOOL_FILES) FORCE
	$(content_key)

$(ECO_DIR)/final.odb: $(ECO_DIR)/22_eco.key
	@mkdir -p $(ECO_DIR)/logs
	$(PNR) flow/top/22_eco.tcl > $(ECO_DIR)/logs/22_eco.log 2>&1 || { tail -30 $(ECO_DIR)/logs/22_eco.log; exit 1; }
	grep -E "^(cluster|clock|scan|register|gate|moved|nets routed|router markers|  [a-z_0-9]+ +levels|ECO mapped)" \
	    $(ECO_DIR)/logs/22_eco.log

# Timing of the ECO and, for the figures before it, of the released top, in each mode and corner. Setup
# at SS must keep 10 ps and hold at FF 5 ps, over the whole top and on the touched paths.
$(ECO_DIR)/timing.done: $(ECO_DIR)/final.odb flow/top/22_eco_timing.tcl flow/top/clocks.tcl
	for level in top top_eco; do for mode in func shift; do for corner in slow fast; do \
	    log=$(ECO_DIR)/logs/22_timing_$${level}_$${mode}_$$corner.log; \
	    ECO_TIMING_LEVEL=$$level SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner $(PNR) flow/top/22_eco_timing.tcl \
	        > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done; done; done
	@status=0; for mode in func shift; do \
	    slow=$(ECO_DIR)/logs/22_timing_top_eco_$${mode}_slow.log; fast=$(ECO_DIR)/logs/22_timing_top_eco_$${mode}_fast.log; \
	    awk '/^worst slack max/ && $$4 < 10 {bad=1} $$1 == "touched" && $$5 != "-" && $$5 < 10 {bad=1} END {exit bad}' $$slow \
	        || { echo "FAIL: setup at SS under 10 ps in $$slow"; status=1; }; \
	    awk '/^worst slack min/ && $$4 < 5 {bad=1} $$1 == "touched" && $$5 != "-" && $$5 < 5 {bad=1} END {exit bad}' $$fast \
	        || { echo "FAIL: hold at FF under 5 ps in $$fast"; status=1; }; \
	done; grep -h "^worst slack\|^touched" $(ECO_DIR)/logs/22_timing_top_eco_*.log; exit $$status
	touch $@

# The engine's own GDS gives the ldpc_engine cell, as for the released top.
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb build/pd/engine/final.gds flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(ECO_DIR)/final.def --top ancud_ldpc $(ENGINE_GDS_INPUTS) \
	    --lef $(abspath build/pd/top/ldpc_engine.lef) --block-gds build/pd/engine/final.gds --allow-empty 'fake.*' --out $@ \
	    > $(ECO_DIR)/logs/gds_merge.log 2>&1 || { tail -20 $(ECO_DIR)/logs/gds_merge.log; exit 1; }

route-top-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/timing.done

# PROOF ON THE ROUTED NETLIST
# The ECO layout's netlist against the new one, the used spare flops standing for the new registers. The
# fault run gives the released netlist with the same spares named: its limit and its new register must
# differ, so the proof must fail.
ECO_MAP = $$(awk '{printf "%s=%s ", $$1, $$2}' $(ECO_DIR)/eco_registers.txt)

eco-proof: $(ECO_DIR)/final.odb $(ECO_SYNTH)
	$(PYTHON) scripts/eco_patch.py prove --netlist $(ECO_DIR)/final.v --eco $(ECO_SYNTH) --map $(ECO_MAP) \
	    --work build/eco_layout/proof 2>&1 | tee $(ECO_DIR)/logs/eco_proof.log

eco-proof-fault: $(ECO_DIR)/final.odb $(ECO_SYNTH)
	@if $(PYTHON) scripts/eco_patch.py prove --netlist $(ECO_BASE)/final.v --eco $(ECO_SYNTH) --map $(ECO_MAP) \
	    --work build/eco_layout/proof_fault > $(ECO_DIR)/logs/eco_proof_fault.log 2>&1; then \
	    echo "FAIL: the proof passed the released netlist"; exit 1; fi
	@grep -q "SAT proof finished - model found: FAIL" build/eco_layout/proof_fault/proof.log \
	    || { tail -5 $(ECO_DIR)/logs/eco_proof_fault.log; echo "FAIL: the proof stopped for another cause"; exit 1; }
	@echo "PASS: the proof refused the released netlist"

# COMPARISON WITH THE RELEASED LAYOUT
# Components, pins and special nets must be as released and no shape may change from V4 up. The fault
# runs break a copy of the ECO's DEF, one cell moved and one M5 segment longer, and each must fail.
eco-compare: $(ECO_DIR)/final.odb
	$(PYTHON) scripts/eco_compare.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def --tech-lef $(ECO_TECH_LEF) \
	    --held $(ECO_HELD_LAYERS) 2>&1 | tee $(ECO_DIR)/logs/eco_compare.log

eco-compare-fault: $(ECO_DIR)/final.odb
	@mkdir -p build/eco_layout/compare_fault
	@for fault in cell held; do \
	    if $(PYTHON) scripts/eco_compare.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def --tech-lef $(ECO_TECH_LEF) \
	        --held $(ECO_HELD_LAYERS) --fault $$fault --fault-out build/eco_layout/compare_fault/$$fault.def \
	        > build/eco_layout/compare_fault/$$fault.log 2>&1; then \
	        echo "FAIL: the comparison passed a DEF with the $$fault fault"; exit 1; fi; \
	    grep -E "^(fault|FAIL eco-compare)" build/eco_layout/compare_fault/$$fault.log; \
	done
	@grep -q "components differ" build/eco_layout/compare_fault/cell.log \
	    && grep -q "^FAIL eco-compare: M5 changed" build/eco_layout/compare_fault/held.log \
	    || { echo "FAIL: a fault run failed for another cause"; exit 1; }
	@echo "PASS: the comparison refused both broken DEFs"

# PICTURE
# The used spares and the rerouted nets are read from the stage's log, the cell sizes from the kit's LEFs.
ECO_IMAGE := doc/images/ancud_ldpc_eco.png
ECO_CELL_LEFS := $(foreach vt,L SL R,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(ECO_IMAGE): $(ECO_DIR)/final.def scripts/eco_picture.py scripts/eco_compare.py
	$(PYTHON) scripts/eco_picture.py $(ECO_BASE)/final.def $(ECO_DIR)/final.def --log $(ECO_DIR)/logs/22_eco.log \
	    --tech-lef $(ECO_TECH_LEF) --lef $(ECO_CELL_LEFS) --out $@

image-top-eco: $(ECO_IMAGE)
