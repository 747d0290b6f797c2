.PHONY: route-derivative place-derivative image-derivative derivative-engine-views

# DERIVATIVE LAYOUT
# The six-engine derivative is laid out by the top's own stages in build/pd6, with the engine and column
# counts as settings. It reads the engine only from the engine's hand-off (make handoff-engine): the views
# are copied under the flow's names into build/pd6/engine_views, the engine's mean clock arrival comes
# from the hand-off's clock table, and the GDS merge takes the hand-off's GDS.
PD6 := build/pd6
PD6_TOP := $(PD6)/top
HANDOFF_ENGINE := build/handoff/ldpc_engine
DERIVATIVE_VIEW_DIR := $(PD6)/engine_views
DERIVATIVE_SETTINGS := TOP_DESIGN=ancud_ldpc6 TOP_ENGINES=6 TOP_COLUMNS=3
DERIVATIVE_ENV := PD_BUILD=$(abspath $(PD6)) ENGINE_LEF=$(abspath $(DERIVATIVE_VIEW_DIR))/ldpc_engine.lef $(DERIVATIVE_SETTINGS)
DERIVATIVE_PNR = $(DERIVATIVE_ENV) $(PNR)

# The settings given to every stage key them all.
$(PD6)/settings.env: FORCE
	@mkdir -p $(@D)
	@echo "$(DERIVATIVE_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ENGINE VIEWS FROM THE HAND-OFF
VIEW_NAME_SS := slow
VIEW_NAME_TT := typical
VIEW_NAME_FF := fast
DERIVATIVE_ENGINE_VIEWS := $(DERIVATIVE_VIEW_DIR)/ldpc_engine.lef \
    $(foreach corner,SS TT FF,$(DERIVATIVE_VIEW_DIR)/ldpc_engine_$(VIEW_NAME_$(corner)).lib)

$(DERIVATIVE_VIEW_DIR)/ldpc_engine.lef: $(HANDOFF_ENGINE)/ldpc_engine.lef
	@mkdir -p $(@D)
	cp $< $@

define derivative_view
$(DERIVATIVE_VIEW_DIR)/ldpc_engine_$(VIEW_NAME_$(1)).lib: $(HANDOFF_ENGINE)/ldpc_engine_$(1).lib
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,SS TT FF,$(eval $(call derivative_view,$(corner))))

derivative-engine-views: $(DERIVATIVE_ENGINE_VIEWS)

$(PD6_TOP)/ldpc_engine.lef: $(DERIVATIVE_VIEW_DIR)/ldpc_engine.lef flow/top/engine_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/top/engine_abstract.tcl $< $@

# The engine's mean register arrival at each corner, from the hand-off's table.
DERIVATIVE_CLOCK_FILES := $(foreach corner,slow typical fast,$(PD6_TOP)/engine_clock_$(corner).tcl)

$(DERIVATIVE_CLOCK_FILES) &: $(HANDOFF_ENGINE)/ldpc_engine.clock.csv
	@mkdir -p $(PD6_TOP)
	@for corner in slow typical fast; do \
	    value=$$(awk -F, -v corner=$$corner '$$1 == corner { print $$2 }' $<); \
	    case "$$value" in ''|*[!0-9.-]*) echo "no clock arrival for $$corner in $<"; exit 1;; esac; \
	    echo "set engine_clock_mean($$corner) $$value" > $(PD6_TOP)/engine_clock_$$corner.tcl; \
	done

# STAGES
# $(call derivative_stage,STAGE,INPUTS)
define derivative_stage
$(PD6_TOP)/$(1).key: $(2) flow/top/$(1).tcl flow/top/settings.tcl $(STAGE_SDC_top) $(STAGE_COMMON_SCRIPTS) \
    $(LAYOUT_TOOL_FILES) $(DERIVATIVE_ENGINE_VIEWS) $(PD6_TOP)/ldpc_engine.lef $(PD6)/settings.env FORCE
	$$(content_key)

$(PD6_TOP)/$(1).odb: $(PD6_TOP)/$(1).key
	@mkdir -p $(PD6_TOP)/logs
	$$(DERIVATIVE_PNR) flow/top/$(1).tcl > $(PD6_TOP)/logs/$(1).log 2>&1 || { tail -30 $(PD6_TOP)/logs/$(1).log; exit 1; }
endef

DERIVATIVE_INPUTS := build/synth/ancud_ldpc6/synth.v constraints/ancud_ldpc.sdc $(REGFILE_VIEWS)
DERIVATIVE_HOLD_INPUTS := flow/top/16_route_hold.tcl $(DERIVATIVE_CLOCK_FILES) flow/top/clocks.tcl

$(eval $(call derivative_stage,1_floorplan,$(DERIVATIVE_INPUTS)))
$(eval $(call derivative_stage,2_macros,$(PD6_TOP)/1_floorplan.odb))
$(eval $(call derivative_stage,3_taps,$(PD6_TOP)/2_macros.odb))
$(eval $(call derivative_stage,4_grid,$(PD6_TOP)/3_taps.odb))
$(eval $(call derivative_stage,5_pins,$(PD6_TOP)/4_grid.odb))
$(eval $(call derivative_stage,6_scan_swap,$(PD6_TOP)/5_pins.odb))
$(eval $(call derivative_stage,7_place_initial,$(PD6_TOP)/6_scan_swap.odb))
$(eval $(call derivative_stage,8_scan_stitch,$(PD6_TOP)/7_place_initial.odb))
$(eval $(call derivative_stage,9_place,$(PD6_TOP)/8_scan_stitch.odb))
$(eval $(call derivative_stage,9_spares,$(PD6_TOP)/9_place.odb))
$(eval $(call derivative_stage,13_cts,$(PD6_TOP)/9_spares.odb $(DERIVATIVE_CLOCK_FILES) flow/top/clocks.tcl))
$(eval $(call derivative_stage,14_repair,$(PD6_TOP)/13_cts.odb flow/top/clocks.tcl))
$(eval $(call derivative_stage,15_route_global,$(PD6_TOP)/14_repair.odb flow/top/clocks.tcl))
$(eval $(call derivative_stage,16_route_detail,$(PD6_TOP)/15_route_global.odb))
$(eval $(call derivative_stage,16_route_repair,$(PD6_TOP)/16_route_detail.odb flow/top/clocks.tcl))
$(eval $(call derivative_stage,16_route_eco,$(PD6_TOP)/16_route_repair.odb flow/top/clocks.tcl))
$(eval $(call derivative_stage,16_route_hold_func,$(PD6_TOP)/16_route_eco.odb $(DERIVATIVE_HOLD_INPUTS)))
$(eval $(call derivative_stage,16_route_hold_shift,$(PD6_TOP)/16_route_hold_func.odb $(DERIVATIVE_HOLD_INPUTS)))
$(eval $(call derivative_stage,17_fill,$(PD6_TOP)/16_route_hold_shift.odb))

$(PD6_TOP)/final.odb: $(PD6_TOP)/17_fill.odb flow/top/18_final.tcl
	$(DERIVATIVE_PNR) flow/top/18_final.tcl > $(PD6_TOP)/logs/18_final.log 2>&1 || { tail -30 $(PD6_TOP)/logs/18_final.log; exit 1; }

# Routed timing, one session for each mode and corner.
$(PD6_TOP)/timing.done: $(PD6_TOP)/final.odb flow/top/19_timing.tcl flow/top/clocks.tcl
	for mode in func shift; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner $(DERIVATIVE_PNR) flow/top/19_timing.tcl \
	        > $(PD6_TOP)/logs/19_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	touch $@

# The hand-off's GDS gives the ldpc_engine cell.
$(PD6_TOP)/final.gds: $(PD6_TOP)/final.odb $(HANDOFF_ENGINE)/ldpc_engine.gds flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(PD6_TOP)/final.def --top ancud_ldpc6 $(ENGINE_GDS_INPUTS) \
	    --lef $(abspath $(PD6_TOP)/ldpc_engine.lef) --block-gds $(HANDOFF_ENGINE)/ldpc_engine.gds --allow-empty 'fake.*' \
	    --out $@ > $(PD6_TOP)/logs/gds_merge.log 2>&1 || { tail -20 $(PD6_TOP)/logs/gds_merge.log; exit 1; }

# PICTURES
$(PD6_TOP)/image.done: $(PD6_TOP)/9_spares.odb flow/top/12_image.tcl flow/common/image.tcl
	$(DERIVATIVE_ENV) openroad -no_init -exit flow/top/12_image.tcl > $(PD6_TOP)/logs/12_image.log 2>&1 \
	    || { tail -30 $(PD6_TOP)/logs/12_image.log; exit 1; }
	touch $@

doc/images/ancud_ldpc6_routed.png: $(PD6_TOP)/final.odb flow/top/12_image.tcl flow/common/image.tcl
	IMAGE_STAGE=final $(DERIVATIVE_ENV) openroad -no_init -exit flow/top/12_image.tcl \
	    > $(PD6_TOP)/logs/12_image_final.log 2>&1 || { tail -30 $(PD6_TOP)/logs/12_image_final.log; exit 1; }
	cp $(PD6_TOP)/ancud_ldpc6_routed.png $@

place-derivative: $(PD6_TOP)/9_spares.odb
route-derivative: $(PD6_TOP)/final.gds $(PD6_TOP)/timing.done
image-derivative: doc/images/ancud_ldpc6_routed.png
