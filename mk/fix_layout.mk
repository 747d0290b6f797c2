# RELEASE 1.4.1 LAYOUT
# The eight-engine top of release 1.4.1 is laid out anew by the top's own stages in build/pd_fix, from the
# netlist of the mended sources, on the routed engine's views in build/pd/engine as the released top is.
PDF := build/pd_fix
PDF_TOP := $(PDF)/top
FIX_SETTINGS := TOP_NETLIST=$(abspath build/synth/ancud_ldpc_fix/synth.v)
FIX_ENV := PD_BUILD=$(abspath $(PDF)) ENGINE_LEF=$(abspath build/pd/engine/ldpc_engine.lef) $(FIX_SETTINGS)
FIX_PNR = $(FIX_ENV) $(PNR)

$(PDF)/settings.env: FORCE
	@mkdir -p $(@D)
	@echo "$(FIX_SETTINGS)" | sed 's#$(abspath .)/##g' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PDF_TOP)/ldpc_engine.lef: build/pd/engine/ldpc_engine.lef flow/top/engine_abstract.tcl
	@mkdir -p $(@D)
	tclsh flow/top/engine_abstract.tcl $< $@

# The engine's mean register arrival at each corner, as the released top reads it.
FIX_CLOCK_FILES := $(foreach corner,$(TOP_VIEW_CORNERS),$(PDF_TOP)/engine_clock_$(corner).tcl)

$(PDF_TOP)/engine_clock_%.tcl: build/pd/top/engine_clock_%.tcl
	@mkdir -p $(@D)
	cp $< $@

# STAGES
# $(call fix_stage,STAGE,INPUTS)
define fix_stage
$(PDF_TOP)/$(1).key: $(2) flow/top/$(1).tcl flow/top/settings.tcl $(STAGE_SDC_top) $(STAGE_COMMON_SCRIPTS) \
    $(LAYOUT_TOOL_FILES) $(TOP_ENGINE_VIEWS) $(PDF_TOP)/ldpc_engine.lef $(PDF)/settings.env FORCE
	$$(content_key)

$(PDF_TOP)/$(1).odb: $(PDF_TOP)/$(1).key
	@mkdir -p $(PDF_TOP)/logs
	$$(FIX_PNR) flow/top/$(1).tcl > $(PDF_TOP)/logs/$(1).log 2>&1 || { tail -30 $(PDF_TOP)/logs/$(1).log; exit 1; }
endef

FIX_INPUTS := build/synth/ancud_ldpc_fix/synth.v constraints/ancud_ldpc.sdc $(REGFILE_VIEWS)
FIX_HOLD_INPUTS := flow/top/16_route_hold.tcl $(FIX_CLOCK_FILES) flow/top/clocks.tcl

$(eval $(call fix_stage,1_floorplan,$(FIX_INPUTS)))
$(eval $(call fix_stage,2_macros,$(PDF_TOP)/1_floorplan.odb))
$(eval $(call fix_stage,3_taps,$(PDF_TOP)/2_macros.odb))
$(eval $(call fix_stage,4_grid,$(PDF_TOP)/3_taps.odb))
$(eval $(call fix_stage,5_pins,$(PDF_TOP)/4_grid.odb))
$(eval $(call fix_stage,6_scan_swap,$(PDF_TOP)/5_pins.odb))
$(eval $(call fix_stage,7_place_initial,$(PDF_TOP)/6_scan_swap.odb))
$(eval $(call fix_stage,8_scan_stitch,$(PDF_TOP)/7_place_initial.odb))
$(eval $(call fix_stage,9_place,$(PDF_TOP)/8_scan_stitch.odb))
$(eval $(call fix_stage,9_spares,$(PDF_TOP)/9_place.odb))
$(eval $(call fix_stage,13_cts,$(PDF_TOP)/9_spares.odb $(FIX_CLOCK_FILES) flow/top/clocks.tcl))
$(eval $(call fix_stage,14_repair,$(PDF_TOP)/13_cts.odb flow/top/clocks.tcl))
$(eval $(call fix_stage,15_route_global,$(PDF_TOP)/14_repair.odb flow/top/clocks.tcl))
$(eval $(call fix_stage,16_route_detail,$(PDF_TOP)/15_route_global.odb))
$(eval $(call fix_stage,16_route_repair,$(PDF_TOP)/16_route_detail.odb flow/top/clocks.tcl))
$(eval $(call fix_stage,16_route_eco,$(PDF_TOP)/16_route_repair.odb flow/top/clocks.tcl))
$(eval $(call fix_stage,16_route_hold_func,$(PDF_TOP)/16_route_eco.odb $(FIX_HOLD_INPUTS)))
$(eval $(call fix_stage,16_route_hold_shift,$(PDF_TOP)/16_route_hold_func.odb $(FIX_HOLD_INPUTS)))
$(eval $(call fix_stage,17_fill,$(PDF_TOP)/16_route_hold_shift.odb))

$(PDF_TOP)/final.odb: $(PDF_TOP)/17_fill.odb flow/top/18_final.tcl
	$(FIX_PNR) flow/top/18_final.tcl > $(PDF_TOP)/logs/18_final.log 2>&1 || { tail -30 $(PDF_TOP)/logs/18_final.log; exit 1; }

# Routed timing, one session for each mode and corner.
$(PDF_TOP)/timing.done: $(PDF_TOP)/final.odb flow/top/19_timing.tcl flow/top/clocks.tcl
	for mode in func shift; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner $(FIX_PNR) flow/top/19_timing.tcl \
	        > $(PDF_TOP)/logs/19_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	touch $@

$(PDF_TOP)/final.gds: $(PDF_TOP)/final.odb build/pd/engine/final.gds flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(PDF_TOP)/final.def --top ancud_ldpc $(ENGINE_GDS_INPUTS) \
	    --lef $(abspath $(PDF_TOP)/ldpc_engine.lef) --block-gds build/pd/engine/final.gds --allow-empty 'fake.*' \
	    --out $@ > $(PDF_TOP)/logs/gds_merge.log 2>&1 || { tail -20 $(PDF_TOP)/logs/gds_merge.log; exit 1; }

# PICTURE
doc/images/ancud_ldpc_fix_routed.png: $(PDF_TOP)/final.odb flow/top/12_image.tcl flow/common/image.tcl
	IMAGE_STAGE=final $(FIX_ENV) openroad -no_init -exit flow/top/12_image.tcl \
	    > $(PDF_TOP)/logs/12_image_final.log 2>&1 || { tail -30 $(PDF_TOP)/logs/12_image_final.log; exit 1; }
	cp $(PDF_TOP)/ancud_ldpc_routed.png $@

place-top-fix: $(PDF_TOP)/9_spares.odb
route-top-fix: $(PDF_TOP)/final.gds $(PDF_TOP)/timing.done
image-top-fix: doc/images/ancud_ldpc_fix_routed.png
