SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: image-engine views-engine views-engine-placed all ci route-engine test test-model bench mutants early gate gate-top vt-share check-floorplan check-floorplan-top place place-engine place-top synth equiv views vectors model signoff clean FORCE

PYTHON ?= python3
PYTHON_EXE ?= python3
PD_THREADS ?= 8
export PD_THREADS
export QT_QPA_PLATFORM := offscreen
export MACRO_LIBS := $(abspath build/views/fakeregfile_64x64.lib build/views/fakeregfile_128x64.lib)

all: place

# CONTENT KEYS
# A stage reruns when the content of its inputs changes, not their dates: each stage depends on a key
# file that is rewritten only when the checksums of its inputs differ from the last run.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# REGISTER-FILE VIEWS
# Sign-off adds the specification's power to each register file, so the flow reads copies without the
# kit's placeholder power groups.
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

build/views/%.lib: $(KIT_LIB_DIR)/%.lib scripts/strip_macro_power.tcl
	@mkdir -p $(@D)
	tclsh scripts/strip_macro_power.tcl $< $@

views: build/views/fakeregfile_64x64.lib build/views/fakeregfile_128x64.lib

# MODEL, TABLES AND VECTORS
vectors:
	$(PYTHON) -m model.tables
	$(PYTHON) -m model.vectors

test-model:
	@mkdir -p build/model
	$(PYTHON) -m pytest model/tests -q -p no:cacheprovider | tee build/model/pytest.txt

include model/murphi/murphi.mk

# The protocol models run outside continuous integration (Debian package rumur).
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) model-murphi

# SYNTHESIS AND EQUIVALENCE (tool recipes)
include tools/tools.mk
include mk/verification.mk
include mk/checks.mk
include mk/coverage.mk
include mk/mutant_proofs.mk
include mk/handoff.mk

# LAYOUT STAGES
# Every stage reads its level's constraints again, so they key every stage. The spare ECO's procedures and
# those of the release 1.3 patch serve only steps after the final stage (mk/eco.mk, mk/top_eco.mk), so they
# key none.
STAGE_SDC_engine := constraints/ldpc_engine.sdc
STAGE_SDC_top := constraints/ancud_ldpc.sdc
STAGE_COMMON_SCRIPTS := $(filter-out flow/common/spare_eco.tcl flow/common/eco_patch.tcl,$(wildcard flow/common/*.tcl))

define stage_rules
build/pd/$(1)/$(2).key: $(3) flow/$(1)/$(2).tcl flow/$(1)/settings.tcl $(STAGE_SDC_$(1)) $(STAGE_COMMON_SCRIPTS) \
    $(LAYOUT_TOOL_FILES) FORCE
	$$(content_key)

build/pd/$(1)/$(2).odb: build/pd/$(1)/$(2).key
	@mkdir -p build/pd/$(1)/logs
	$$(PNR) flow/$(1)/$(2).tcl > build/pd/$(1)/logs/$(2).log 2>&1 || { tail -30 build/pd/$(1)/logs/$(2).log; exit 1; }
endef

REGFILE_VIEWS := build/views/fakeregfile_64x64.lib build/views/fakeregfile_128x64.lib
ENGINE_INPUTS := build/synth/ldpc_engine/synth.v constraints/ldpc_engine.sdc $(REGFILE_VIEWS)
TOP_INPUTS := build/synth/ancud_ldpc/synth.v constraints/ancud_ldpc.sdc $(REGFILE_VIEWS)

$(eval $(call stage_rules,engine,1_floorplan,$(ENGINE_INPUTS)))
$(eval $(call stage_rules,engine,2_macros,build/pd/engine/1_floorplan.odb))
$(eval $(call stage_rules,engine,3_taps,build/pd/engine/2_macros.odb))
$(eval $(call stage_rules,engine,4_grid,build/pd/engine/3_taps.odb))
$(eval $(call stage_rules,engine,5_pins,build/pd/engine/4_grid.odb))
$(eval $(call stage_rules,engine,6_scan_swap,build/pd/engine/5_pins.odb))
$(eval $(call stage_rules,engine,7_place_initial,build/pd/engine/6_scan_swap.odb))
$(eval $(call stage_rules,engine,8_scan_stitch,build/pd/engine/7_place_initial.odb))
$(eval $(call stage_rules,engine,9_place,build/pd/engine/8_scan_stitch.odb))
$(eval $(call stage_rules,engine,9_spares,build/pd/engine/9_place.odb))

$(eval $(call stage_rules,engine,13_cts,build/pd/engine/9_spares.odb))
$(eval $(call stage_rules,engine,14_repair,build/pd/engine/13_cts.odb))
$(eval $(call stage_rules,engine,15_route_global,build/pd/engine/14_repair.odb))
$(eval $(call stage_rules,engine,16_route_detail,build/pd/engine/15_route_global.odb))
$(eval $(call stage_rules,engine,16_route_finish,build/pd/engine/16_route_detail.odb))
# Hold repair on the extracted routed layout, with its nets routed again.
$(eval $(call stage_rules,engine,16_route_eco,build/pd/engine/16_route_finish.odb))
$(eval $(call stage_rules,engine,17_fill,build/pd/engine/16_route_eco.odb))

build/pd/engine/final.odb: build/pd/engine/17_fill.odb flow/engine/18_final.tcl
	$(PNR) flow/engine/18_final.tcl > build/pd/engine/logs/18_final.log 2>&1 || { tail -30 build/pd/engine/logs/18_final.log; exit 1; }

# Routed timing, one session for each mode and corner.
build/pd/engine/timing.done: build/pd/engine/final.odb flow/engine/19_timing.tcl
	for mode in func shift; do for corner in slow fast; do \
	    SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner $(PNR) flow/engine/19_timing.tcl \
	        > build/pd/engine/logs/19_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	touch $@

ASAP7 := $(FLOW_HOME)/platforms/asap7
ENGINE_GDS_INPUTS := --tech $(ASAP7)/KLayout/asap7.lyt \
    --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    --lef $(ASAP7)/lef/fakeregfile_64x64.lef --lef $(ASAP7)/lef/fakeregfile_128x64.lef \
    --gds $(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds --gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
    --gds $(ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds

# The register files have no layout in the kit, so their cells stay empty in the merged GDS.
build/pd/engine/final.gds: build/pd/engine/final.odb flow/common/merge_gds.py
	$(PYTHON_EXE) flow/common/merge_gds.py --def build/pd/engine/final.def --top ldpc_engine $(ENGINE_GDS_INPUTS) \
	    --allow-empty 'fake.*' --out $@ > build/pd/engine/logs/gds_merge.log 2>&1 || { tail -20 build/pd/engine/logs/gds_merge.log; exit 1; }

route-engine: build/pd/engine/final.gds build/pd/engine/timing.done

$(eval $(call stage_rules,top,1_floorplan,$(TOP_INPUTS)))
$(eval $(call stage_rules,top,2_macros,build/pd/top/1_floorplan.odb))
$(eval $(call stage_rules,top,3_taps,build/pd/top/2_macros.odb))
$(eval $(call stage_rules,top,4_grid,build/pd/top/3_taps.odb))
$(eval $(call stage_rules,top,5_pins,build/pd/top/4_grid.odb))
$(eval $(call stage_rules,top,6_scan_swap,build/pd/top/5_pins.odb))
$(eval $(call stage_rules,top,7_place_initial,build/pd/top/6_scan_swap.odb))
$(eval $(call stage_rules,top,8_scan_stitch,build/pd/top/7_place_initial.odb))
$(eval $(call stage_rules,top,9_place,build/pd/top/8_scan_stitch.odb))
$(eval $(call stage_rules,top,9_spares,build/pd/top/9_place.odb))

include mk/top_layout.mk

# RELEASE 1.3 ECO ON THE ROUTED TOP
include mk/top_eco.mk

# SPARE-CELL ECO TRIAL
include mk/eco.mk
include mk/eco_rtl.mk

# RELEASE 1.4.1 MENDED TOP
include mk/fix.mk
include mk/fix_checks.mk
include mk/fix_layout.mk
include mk/fix_release.mk

# RELEASE 1.4 SIX-ENGINE DERIVATIVE
include mk/derivative.mk
include mk/derivative_layout.mk

# RELEASE 1.5 SPEED GRADE
include mk/grade.mk
include mk/grade_verify.mk
include mk/grade_checks.mk
include mk/grade_trial.mk
include tools/grade_equiv.mk
include mk/grade_layout.mk

# ENGINE VIEWS
# LEF and one timing view a corner, each corner in a session of its own. The placed block gives early
# views under build/pd/engine/placed, the routed block those of record.
VIEW_CORNERS := slow typical fast
ENGINE_VIEWS := build/pd/engine/ldpc_engine.lef $(foreach corner,$(VIEW_CORNERS),build/pd/engine/ldpc_engine_$(corner).lib)
PLACED_VIEWS := $(subst build/pd/engine/,build/pd/engine/placed/,$(ENGINE_VIEWS))

$(ENGINE_VIEWS) &: build/pd/engine/final.odb flow/engine/20_views.tcl constraints/ldpc_engine.sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(PNR) flow/engine/20_views.tcl > build/pd/engine/logs/20_views_$$corner.log 2>&1 \
	        || { tail -30 build/pd/engine/logs/20_views_$$corner.log; exit 1; }; \
	done

$(PLACED_VIEWS) &: build/pd/engine/9_place.odb flow/engine/20_views.tcl constraints/ldpc_engine.sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_SOURCE=placed VIEW_CORNER=$$corner $(PNR) flow/engine/20_views.tcl \
	        > build/pd/engine/logs/20_views_placed_$$corner.log 2>&1 \
	        || { tail -30 build/pd/engine/logs/20_views_placed_$$corner.log; exit 1; }; \
	done

views-engine: $(ENGINE_VIEWS)
views-engine-placed: $(PLACED_VIEWS)

# The gates fail the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal
# macro, an unconnected supply or a lost flop name.
build/pd/%/gate.pass: build/pd/%/9_spares.odb flow/%/gate.tcl flow/common/gate.tcl
	$(PNR) flow/$*/gate.tcl > build/pd/$*/logs/gate.log 2>&1 || { grep -E "FAIL|Error" build/pd/$*/logs/gate.log | head -30; exit 1; }
	touch $@

gate: build/pd/engine/gate.pass

gate-top: build/pd/top/gate.pass

build/pd/%/congestion.done: build/pd/%/9_spares.odb
	$(PNR) flow/$*/10_congestion.tcl > build/pd/$*/logs/10_congestion.log 2>&1 || { tail -30 build/pd/$*/logs/10_congestion.log; exit 1; }
	touch $@

build/pd/%/image.done: build/pd/%/9_spares.odb
	openroad -no_init -exit flow/$*/12_image.tcl > build/pd/$*/logs/12_image.log 2>&1 || { tail -30 build/pd/$*/logs/12_image.log; exit 1; }
	touch $@

build/pd/engine/ldpc_engine_routed.png: build/pd/engine/final.odb flow/engine/12_image.tcl flow/common/image.tcl
	IMAGE_STAGE=final openroad -no_init -exit flow/engine/12_image.tcl > build/pd/engine/logs/12_image_routed.log 2>&1 \
	    || { tail -30 build/pd/engine/logs/12_image_routed.log; exit 1; }

image-engine: build/pd/engine/ldpc_engine_routed.png

place-engine: build/pd/engine/9_spares.odb
place-top: build/pd/top/9_spares.odb
place: place-engine place-top

# FLOORPLAN AND SCAN TARGETS
check-floorplan: build/pd/engine/9_spares.odb
	CHECK_LEVEL=engine CHECK_DEF=build/pd/engine/9_spares.def openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-top: build/pd/top/9_spares.odb
	CHECK_LEVEL=top CHECK_DEF=build/pd/top/9_spares.def openroad -no_init -exit scripts/check_floorplan.tcl

# SLVT SHARE
vt-share: build/pd/engine/9_spares.odb build/pd/top/9_spares.odb
	$(VT_SHARE) build/pd/engine/9_spares.def
	$(VT_SHARE) build/pd/top/9_spares.def

# SIGN-OFF
bench:
	signoff run signoff/ldpc_engine.toml --only lock,design,bench
	signoff run signoff/ancud_ldpc.toml --only lock,design,bench

# The top's mutants draw over all the RTL and the engine's over its own; each run repeats the bench many
# times (about 27 and 8 minutes).
mutants:
	rm -rf build/signoff/ldpc_engine.mutants build/signoff/ancud_ldpc.mutants
	signoff run signoff/ldpc_engine.toml --only mutants --out build/signoff/ldpc_engine.mutants -j 4
	signoff run signoff/ancud_ldpc.toml --only mutants --out build/signoff/ancud_ldpc.mutants -j 4

early: build/pd/engine/9_spares.odb build/synth/ancud_ldpc/synth.v
	signoff run signoff/ldpc_engine.toml --early build/pd/engine/9_spares.def
	signoff run signoff/ancud_ldpc.toml --early build/synth/ancud_ldpc/synth.v

# CONTINUOUS INTEGRATION
include mk/ci.mk

clean:
	rm -rf build/*
