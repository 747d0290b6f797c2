# TOP LAYOUT
# The top reads the engine's views from ENGINE_VIEW_DIR: the routed block's by default, or the placed
# block's early ones with ENGINE_VIEW_DIR=build/pd/engine/placed. Their contents key the top's first
# stage, so a change of views reruns the whole top.
ENGINE_VIEW_DIR ?= build/pd/engine
TOP_VIEW_CORNERS := slow typical fast
TOP_ENGINE_VIEWS := $(ENGINE_VIEW_DIR)/ldpc_engine.lef \
    $(foreach corner,$(TOP_VIEW_CORNERS),$(ENGINE_VIEW_DIR)/ldpc_engine_$(corner).lib)
export ENGINE_LEF := $(abspath $(ENGINE_VIEW_DIR)/ldpc_engine.lef)

build/pd/top/ldpc_engine.lef: $(ENGINE_VIEW_DIR)/ldpc_engine.lef flow/top/engine_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/top/engine_abstract.tcl $< $@

build/pd/top/1_floorplan.key: $(TOP_ENGINE_VIEWS) build/pd/top/ldpc_engine.lef

# ENGINE CLOCK
# The engine's mean register arrival at each corner, read from the layout that gave the views.
ifeq ($(ENGINE_VIEW_DIR),build/pd/engine/placed)
ENGINE_SOURCE := placed
ENGINE_CLOCK_LAYOUT := build/pd/engine/9_place.odb
else
ENGINE_SOURCE := routed
ENGINE_CLOCK_LAYOUT := build/pd/engine/final.odb
endif
ENGINE_CLOCK_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),build/pd/top/engine_clock_$(corner).tcl)

$(ENGINE_CLOCK_FILES) &: $(ENGINE_CLOCK_LAYOUT) $(TOP_ENGINE_VIEWS) flow/top/11_engine_clock.tcl
	@mkdir -p build/pd/top/logs
	for corner in $(TOP_VIEW_CORNERS); do \
	    ENGINE_SOURCE=$(ENGINE_SOURCE) ENGINE_CORNER=$$corner $(PNR) flow/top/11_engine_clock.tcl \
	        > build/pd/top/logs/11_engine_clock_$$corner.log 2>&1 \
	        || { tail -30 build/pd/top/logs/11_engine_clock_$$corner.log; exit 1; }; \
	done

# Placement, the tree and every repair time the engines by their views, so the views key every stage.
TOP_STAGES := 2_macros 3_taps 4_grid 5_pins 6_scan_swap 7_place_initial 8_scan_stitch 9_place 9_spares 13_cts 14_repair \
    15_route_global 16_route_detail 16_route_repair 16_route_eco 16_route_hold_func 16_route_hold_shift 17_fill
$(foreach stage,$(TOP_STAGES),$(eval build/pd/top/$(stage).key: $(TOP_ENGINE_VIEWS)))

# CLOCK TREE TO FINAL VIEWS
$(eval $(call stage_rules,top,13_cts,build/pd/top/9_spares.odb $(ENGINE_CLOCK_FILES) flow/top/clocks.tcl))
$(eval $(call stage_rules,top,14_repair,build/pd/top/13_cts.odb flow/top/clocks.tcl))
$(eval $(call stage_rules,top,15_route_global,build/pd/top/14_repair.odb flow/top/clocks.tcl))
$(eval $(call stage_rules,top,16_route_detail,build/pd/top/15_route_global.odb))
$(eval $(call stage_rules,top,16_route_repair,build/pd/top/16_route_detail.odb flow/top/clocks.tcl))
# Hold repair on the extracted routed layout, with its nets routed again.
$(eval $(call stage_rules,top,16_route_eco,build/pd/top/16_route_repair.odb flow/top/clocks.tcl))
# Hold at FF alone in each mode, as sign-off times it, on the ends still under the margin.
HOLD_PASS_INPUTS := flow/top/16_route_hold.tcl $(ENGINE_CLOCK_FILES) flow/top/clocks.tcl
$(eval $(call stage_rules,top,16_route_hold_func,build/pd/top/16_route_eco.odb $(HOLD_PASS_INPUTS)))
$(eval $(call stage_rules,top,16_route_hold_shift,build/pd/top/16_route_hold_func.odb $(HOLD_PASS_INPUTS)))
$(eval $(call stage_rules,top,17_fill,build/pd/top/16_route_hold_shift.odb))

build/pd/top/final.odb: build/pd/top/17_fill.odb flow/top/18_final.tcl
	$(PNR) flow/top/18_final.tcl > build/pd/top/logs/18_final.log 2>&1 || { tail -30 build/pd/top/logs/18_final.log; exit 1; }

# Routed timing, one session for each mode and corner.
build/pd/top/timing.done: build/pd/top/final.odb flow/top/19_timing.tcl flow/top/clocks.tcl
	for mode in func shift; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner $(PNR) flow/top/19_timing.tcl \
	        > build/pd/top/logs/19_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	touch $@

# The engine's own GDS gives the ldpc_engine cell; the register files inside it stay empty. LEF paths
# are given whole, since relative ones would count from the DEF's folder.
build/pd/top/final.gds: build/pd/top/final.odb build/pd/engine/final.gds flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def build/pd/top/final.def --top ancud_ldpc $(ENGINE_GDS_INPUTS) \
	    --lef $(abspath build/pd/top/ldpc_engine.lef) --block-gds build/pd/engine/final.gds --allow-empty 'fake.*' --out $@ \
	    > build/pd/top/logs/gds_merge.log 2>&1 || { tail -20 build/pd/top/logs/gds_merge.log; exit 1; }

# PICTURE OF THE ROUTED TOP
doc/images/ancud_ldpc_routed.png: build/pd/top/final.odb flow/top/12_image.tcl flow/common/image.tcl
	IMAGE_STAGE=final openroad -no_init -exit flow/top/12_image.tcl > build/pd/top/logs/12_image_final.log 2>&1 \
	    || { tail -30 build/pd/top/logs/12_image_final.log; exit 1; }
	cp build/pd/top/ancud_ldpc_routed.png $@

.PHONY: route-top image-top-routed
route-top: build/pd/top/final.gds build/pd/top/timing.done
image-top-routed: doc/images/ancud_ldpc_routed.png
