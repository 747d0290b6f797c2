.PHONY: handoff handoff-engine handoff-engine-g11 handoff-timing handoff-timing-fault handoff-gds-fault handoff-spares-fault \
    handoff-eco-fault handoff-engine-fault handoff-engine-g11-fault engine-released engine-released-merge engine-released-fault \
    engine-released-record

# HANDOFF
# Every level for chip integration, in build/handoff, from the databases that the last sign-off runs
# read. Each engine's part is a step of its own (make handoff-engine, and make handoff-engine-g11 for the
# 1.1 GHz grade), made right after that engine's sign-off from that run alone, so that a top can be laid
# out from it before any top is signed off. make handoff takes each top's engine from that engine's step
# and adds the tops. Neither reruns layout or sign-off, and each refuses to start when an input of a run
# it reads has changed since. Each step below reruns when its inputs' content changes.
# The eight-engine top handed off is that of release 1.4.1, laid out anew in build/pd_fix. The top of
# release 1.3 was an ECO on the released top's base layers, handed off with a list of its changes against
# that top; with HANDOFF_TOP_LAYOUT=build/pd/top_eco at commit 950f5c7 this step made that hand-off.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_BASE_TOP := build/pd/top
HANDOFF_ECO :=
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)/$(corner)))
HANDOFF_TOLERANCE_PS := 0.1
HANDOFF_JOBS := 3
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast

$(HANDOFF)/%: PD_THREADS := 4
$(HANDOFF_WORK)/%: PD_THREADS := 4

# LEVELS
# Each engine, then each top: layout, sign-off run, configuration with the files it includes (handed off
# under their own names), constraints, and the engine that the level carries (an engine carries itself).
# An engine also names its make target and the record of its released GDS, if any. A top names its engine
# count, its abstract of the engine, and the settings that its flow scripts take. A level is added by such a
# block and its name in HANDOFF_ENGINES or HANDOFF_TOPS.
# A level of the 1.1 GHz grade has no default period. Its PERIOD_ setting goes ahead of every tool run of
# the level: the period check of mk/grade.mk, which stops the recipe without a period, then CORE_PERIOD_PS.
HANDOFF_ENGINES := ldpc_engine ldpc_engine_g11
ENGINE_RELEASE_RECORD := runs/engine_gds_content.txt

PD_ldpc_engine := build/pd/engine
RUN_ldpc_engine := build/signoff/ldpc_engine
CONFIGS_ldpc_engine := signoff/ldpc_engine.toml signoff/ldpc_engine.limits.toml
CONSTRAINTS_ldpc_engine := constraints/ldpc_engine.sdc
BLOCK_ldpc_engine := ldpc_engine
TARGET_ldpc_engine := handoff-engine
RECORD_ldpc_engine := $(ENGINE_RELEASE_RECORD)
FLOW_ENV_ldpc_engine :=

# The engine of the 1.1 GHz grade of release 1.5. Its GDS has no release record yet.
PD_ldpc_engine_g11 := build/pd_g11/engine
RUN_ldpc_engine_g11 := build/signoff/ldpc_engine_g11
CONFIGS_ldpc_engine_g11 := signoff/ldpc_engine_g11.toml signoff/ldpc_engine_g11.limits.toml
CONSTRAINTS_ldpc_engine_g11 := constraints/ldpc_engine.sdc
BLOCK_ldpc_engine_g11 := ldpc_engine_g11
TARGET_ldpc_engine_g11 := handoff-engine-g11
RECORD_ldpc_engine_g11 :=
FLOW_ENV_ldpc_engine_g11 := ENGINE_DESIGN=ldpc_engine_g11
PERIOD_ldpc_engine_g11 = $(GRADE_PERIOD_CHECK); export CORE_PERIOD_PS=$$period;

# The grade's top is left out of the hand-off until the grade is signed off.
HANDOFF_TOPS := ancud_ldpc ancud_ldpc6

PD_ancud_ldpc := build/pd_fix/top
RUN_ancud_ldpc := build/signoff/ancud_ldpc_fix
CONFIGS_ancud_ldpc := signoff/ancud_ldpc_fix.toml \
    signoff/ancud_ldpc.limits.toml signoff/top_modes.toml signoff/ancud_ldpc_bumps.toml signoff/ancud_ldpc_common.toml
CONSTRAINTS_ancud_ldpc := constraints/ancud_ldpc.sdc
BLOCK_ancud_ldpc := ldpc_engine
ENGINES_ancud_ldpc := 8
ABSTRACT_ancud_ldpc := build/pd_fix/top/ldpc_engine.lef
FLOW_ENV_ancud_ldpc := $(FIX_SETTINGS)
KEY_EXTRA_ancud_ldpc :=

# The six-engine derivative.
PD_ancud_ldpc6 := build/pd6/top
RUN_ancud_ldpc6 := build/signoff/ancud_ldpc6
CONFIGS_ancud_ldpc6 := signoff/ancud_ldpc6.toml signoff/ancud_ldpc6.limits.toml signoff/top_modes.toml
CONSTRAINTS_ancud_ldpc6 := constraints/ancud_ldpc.sdc
BLOCK_ancud_ldpc6 := ldpc_engine
ENGINES_ancud_ldpc6 := 6
ABSTRACT_ancud_ldpc6 := build/pd6/top/ldpc_engine.lef
FLOW_ENV_ancud_ldpc6 := TOP_DESIGN=ancud_ldpc6 TOP_ENGINES=6 TOP_COLUMNS=3
KEY_EXTRA_ancud_ldpc6 :=

# The top of the 1.1 GHz grade, which carries the grade's engine.
PD_ancud_ldpc_g11 := build/pd_g11/top
RUN_ancud_ldpc_g11 := build/signoff/ancud_ldpc_g11
CONFIGS_ancud_ldpc_g11 := signoff/ancud_ldpc_g11.toml signoff/ancud_ldpc_g11.limits.toml signoff/top_modes.toml \
    signoff/ancud_ldpc_bumps.toml
CONSTRAINTS_ancud_ldpc_g11 := constraints/ancud_ldpc.sdc
BLOCK_ancud_ldpc_g11 := ldpc_engine_g11
ENGINES_ancud_ldpc_g11 := 8
ABSTRACT_ancud_ldpc_g11 := build/pd_g11/top/ldpc_engine_g11.lef
FLOW_ENV_ancud_ldpc_g11 := TOP_DESIGN=ancud_ldpc_g11
PERIOD_ancud_ldpc_g11 = $(GRADE_PERIOD_CHECK); export CORE_PERIOD_PS=$$period;
# The period of the top's sessions stands in both of the grade's configurations.
KEY_EXTRA_ancud_ldpc_g11 := signoff/ldpc_engine_g11.toml signoff/ancud_ldpc_g11.toml

HANDOFF_LEVELS := $(HANDOFF_ENGINES) $(HANDOFF_TOPS)
HANDOFF_BLOCKS := $(sort $(foreach top,$(HANDOFF_TOPS),$(BLOCK_$(top))))

# The constraint and timing sessions run in the open timer that sign-off runs. The layout tool's timer
# reads slack up to 0.04 ps apart from it, enough for the constraints to pick another register for the
# port budgets, which moved the top's worst input by 1.9 ps (runs/handoff.rst).
HANDOFF_TIMER := openroad -no_splash -no_init -threads 1 -exit

# $(call handoff_key,FILES): the checksums of FILES, which are read but not made here, and of the
# prerequisites. Layout and sign-off results are named this way so that make never rebuilds them.
define handoff_key
	@mkdir -p $(@D)
	@sha256sum $(1) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call handoff_current,RUN,OPTIONS): every input that the run's report hashed must still have that
# content. The sign-off parasitics are the same at every corner (ASAP7 has one set of extraction rules),
# so one SPEF a level is handed off, and a difference between corners stops the handoff.
define handoff_current
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py current $(2) $(1) > $@.runs
	@for corner in TT FF; do \
	    cmp -s $(1)/parasitics/SS.spef $(1)/parasitics/$$corner.spef \
	        || { echo "FAIL handoff: $(1)/parasitics/$$corner.spef differs from SS.spef"; exit 1; }; \
	done
endef

# $(call handoff_copy,COPY,SOURCE,PREREQUISITES)
# A copy replaces the old file in one step, since a top's layout or sign-off may be reading it.
define handoff_copy
$(1): $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@.part && mv $$@.part $$@
endef

# $(call handoff_constraints,LEVEL,LOG PREFIX): the level's SDC for each mode and corner, in parallel.
define handoff_constraints
	$(PERIOD_$(1)) printf '%s\n' $(addprefix $(1)/,$(HANDOFF_SESSIONS)) \
	    | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'set -- $$(echo {} | tr / " "); \
	        log=$(2)_$$1_$$2_$$3.log; \
	        HANDOFF_DIR=$(HANDOFF) HANDOFF_BLOCK=$(BLOCK_$(1)) HANDOFF_CONSTRAINTS=$(CONSTRAINTS_$(1)) \
	            HANDOFF_LEVEL=$$1 HANDOFF_MODE=$$2 HANDOFF_CORNER=$$3 \
	            $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$log 2>&1 \
	            && grep -q "^wrote " $$log || { echo "constraints of {} failed, see $$log"; exit 255; }'
endef

# SEQUENTIAL CELLS
# A copy of the kit's sequential library a Vt and corner, without the condition on the clock gates'
# arcs, which stops the clock in shift mode (scripts/strip_gate_condition.tcl). Sign-off times with
# such a copy, and timing from the handoff must too.
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(HANDOFF)/kit/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_gate_condition.tcl
	tclsh scripts/strip_gate_condition.tcl $< $@

HANDOFF_CELL_LEF := --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# THE ENGINES' STEP
# Keyed on the engine's sign-off run alone: its report (verdict PASS), the files it read, its own SPEF
# and its configuration. The engine's database, flow extraction and views are not read by sign-off,
# so they are tied to the signed-off DEF before anything is handed off: the database must write that DEF
# again, a fresh extraction must give each net the flow's total capacitance, and the views written again
# from the database must equal those of the engine's build folder. The clock table is read from the same
# database, as the top's flow reads it (flow/top/11_engine_clock.tcl). The step writes build/handoff/ENGINE
# and the kit's copies in build/handoff/kit, which timing from the engine's folder needs.

# $(call engine_views,ENGINE): the views of the engine's layout folder
engine_views = $(PD_$(1))/$(1).lef $(foreach corner,slow typical fast,$(PD_$(1))/$(1)_$(corner).lib)

# $(call engine_files,ENGINE): the engine's folder without its timing check and manifest
engine_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .spef .report.json .lef) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    $(foreach config,$(CONFIGS_$(1)),$(HANDOFF)/$(1)/$(notdir $(config))) \
    $(addprefix $(HANDOFF)/$(1)/$(1),.clock.csv .spares.csv .v .pg.v) \
    $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/$(1)/$(1).$(subst /,.,$(session)).sdc)

# $(call engine_manifest_args,ENGINE)
engine_manifest_args = --layout $(1)=$(PD_$(1)) --run $(1)=$(RUN_$(1)) $(addprefix --config $(1)=,$(CONFIGS_$(1))) \
    --block $(1)=$(TARGET_$(1))

# $(call handoff_engine,ENGINE)
define handoff_engine
$(HANDOFF_WORK)/$(1)/signoff.key: scripts/handoff.py FORCE
	$$(call handoff_current,$(RUN_$(1)),--require-pass)
	$$(call handoff_key,$(RUN_$(1))/report.json $(RUN_$(1))/parasitics/SS.spef $(CONFIGS_$(1)) \
	    $(PD_$(1))/final.def $(PD_$(1))/final.gds $(PD_$(1))/final.odb $(PD_$(1))/final.spef $(call engine_views,$(1)))

# LAYOUT TIE
$(HANDOFF_WORK)/$(1)/layout.key: $(HANDOFF_WORK)/$(1)/signoff.key scripts/handoff_engine_layout.tcl \
    flow/engine/20_views.tcl flow/top/11_engine_clock.tcl flow/engine/settings.tcl flow/common/stage.tcl \
    flow/common/platform.tcl flow/common/query.tcl flow/common/corners.tcl $(CONSTRAINTS_$(1)) FORCE
	$$(call handoff_key,)

$(HANDOFF_WORK)/$(1)/layout.txt: $(HANDOFF_WORK)/$(1)/layout.key
	rm -rf $(HANDOFF_WORK)/$(1)/pd $(HANDOFF_WORK)/$(1)/layout && mkdir -p $(HANDOFF_WORK)/$(1)/pd/engine $(HANDOFF_WORK)/$(1)/logs
	ln -s $(abspath $(PD_$(1))/final.odb) $(abspath $(PD_$(1))/final.spef) $(HANDOFF_WORK)/$(1)/pd/engine/
	$$(PERIOD_$(1)) PD_BUILD=$(abspath $(HANDOFF_WORK)/$(1)/pd) HANDOFF_LAYOUT_OUT=$(HANDOFF_WORK)/$(1)/layout $$(FLOW_ENV_$(1)) \
	    $$(PNR) scripts/handoff_engine_layout.tcl > $(HANDOFF_WORK)/$(1)/logs/layout.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/logs/layout.log; exit 1; }
	$$(PERIOD_$(1)) for corner in slow typical fast; do \
	    PD_BUILD=$(abspath $(HANDOFF_WORK)/$(1)/pd) VIEW_CORNER=$$$$corner $$(FLOW_ENV_$(1)) $$(PNR) flow/engine/20_views.tcl \
	        > $(HANDOFF_WORK)/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	    PD_BUILD=$(abspath $(HANDOFF_WORK)/$(1)/pd) ENGINE_CORNER=$$$$corner $$(FLOW_ENV_$(1)) $$(PNR) flow/top/11_engine_clock.tcl \
	        > $(HANDOFF_WORK)/$(1)/logs/clock_$$$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/logs/clock_$$$$corner.log; exit 1; }; \
	done
	$$(PYTHON) scripts/handoff.py layout --def $(PD_$(1))/final.def --def-again $(HANDOFF_WORK)/$(1)/layout/final.def \
	    --spef $(PD_$(1))/final.spef --spef-again $(HANDOFF_WORK)/$(1)/layout/final.spef \
	    $(foreach view,$(call engine_views,$(1)),--view $(view)=$(HANDOFF_WORK)/$(1)/pd/engine/$(notdir $(view))) > $$@.new \
	    || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@
	cat $$@

# COPIES AND TABLES
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(PD_$(1))/final.gds,$(HANDOFF_WORK)/$(1)/signoff.key)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).spef,$(RUN_$(1))/parasitics/SS.spef,$(HANDOFF_WORK)/$(1)/signoff.key)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).report.json,$(RUN_$(1))/report.json,$(HANDOFF_WORK)/$(1)/signoff.key)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).lef,$(PD_$(1))/$(1).lef,$(HANDOFF_WORK)/$(1)/layout.txt)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(HANDOFF)/$(1)/$(1)_$(corner).lib,$(PD_$(1))/$(1)_$(VIEW_CORNER_$(corner)).lib,$(HANDOFF_WORK)/$(1)/layout.txt)
)
$(foreach config,$(CONFIGS_$(1)),$(call handoff_copy,$(HANDOFF)/$(1)/$(notdir $(config)),$(config),$(HANDOFF_WORK)/$(1)/signoff.key $(config))
)

$(HANDOFF)/$(1)/$(1).clock.csv: $(HANDOFF_WORK)/$(1)/layout.txt
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/handoff.py clock --out $$@ $(foreach corner,slow typical fast,$(HANDOFF_WORK)/$(1)/pd/top/engine_clock_$(corner).tcl)

# SPARE CELLS
# Every spare of a level with its master, cluster, placement origin and orientation, and whether an ECO
# has used it, from the DEF that sign-off read, for a metal-only ECO at the chip. A level without spares
# stops the handoff.
$(HANDOFF)/$(1)/$(1).spares.csv: $(HANDOFF_WORK)/$(1)/signoff.key
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/handoff.py spares $(HANDOFF_CELL_LEF) --def $(PD_$(1))/final.def --out $$@

# ROUTED NETLISTS
$(HANDOFF_WORK)/$(1)/netlists.key: $(HANDOFF_WORK)/$(1)/signoff.key flow/common/write_routed_netlist.tcl \
    flow/common/stage.tcl flow/common/platform.tcl FORCE
	$$(call handoff_key,)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(HANDOFF_WORK)/$(1)/netlists.key
	rm -rf $(HANDOFF_WORK)/$(1)/netlist_pd && mkdir -p $(HANDOFF_WORK)/$(1)/netlist_pd/engine $(HANDOFF_WORK)/$(1)/logs
	ln -s $(abspath $(PD_$(1))/final.def) $(HANDOFF_WORK)/$(1)/netlist_pd/engine/
	$$(PERIOD_$(1)) PD_BUILD=$(abspath $(HANDOFF_WORK)/$(1)/netlist_pd) NETLIST_LEVEL=engine NETLIST_OUT=$(HANDOFF)/$(1)/$(1) \
	    $$(FLOW_ENV_$(1)) $$(PNR) flow/common/write_routed_netlist.tcl \
	    > $(HANDOFF_WORK)/$(1)/logs/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/logs/netlist.log; exit 1; }

# CONSTRAINTS
# One SDC a mode and corner, written from the handed-off netlist and SPEF.
$(HANDOFF_WORK)/$(1)/sdc.key: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF_SEQ_LIBS) \
    scripts/handoff_sdc.tcl scripts/handoff_design.tcl $(CONSTRAINTS_$(1)) FORCE
	$$(call handoff_key,)

$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/$(1)/$(1).$(subst /,.,$(session)).sdc) &: $(HANDOFF_WORK)/$(1)/sdc.key
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	$$(call handoff_constraints,$(1),$(HANDOFF_WORK)/$(1)/logs/sdc)

# TIMING AND MANIFEST
# The engine timed from the folder alone, each figure against its sign-off report, then the GDS's
# content hash and the manifest: the run, the commit and every file of the folder and of kit/.
$(HANDOFF)/$(1)/$(1).timing_check.txt: HANDOFF_CHECK_WORK := $(HANDOFF_WORK)/$(1)/timing
$(HANDOFF)/$(1)/$(1).timing_check.txt: $(call engine_files,$(1)) $(HANDOFF_SEQ_LIBS) scripts/handoff_timing.tcl
	$$(call handoff_timing,$(1))
	cp $(HANDOFF_WORK)/$(1)/timing/comparison.txt $$@

$(HANDOFF_WORK)/$(1)/gds_content.txt: $(HANDOFF)/$(1)/$(1).gds scripts/gds_content.py
	$$(PYTHON_EXE) scripts/gds_content.py $$< > $$@.new || { cat $$@.new; rm $$@.new; exit 1; }
	mv $$@.new $$@

$(HANDOFF)/$(1)/manifest.json: $(call engine_files,$(1)) $(HANDOFF_SEQ_LIBS) $(HANDOFF)/$(1)/$(1).timing_check.txt \
    $(HANDOFF_WORK)/$(1)/gds_content.txt $(RECORD_$(1))
	sha256sum --check --quiet $(HANDOFF_WORK)/$(1)/signoff.key \
	    || { echo "FAIL handoff: the engine's databases changed while the handoff was made"; exit 1; }
	$$(PYTHON) scripts/handoff.py manifest --folder $(HANDOFF) --only $(1) kit --out $(1)/manifest.json \
	    --target "make $(TARGET_$(1))" $(call engine_manifest_args,$(1)) \
	    --gds-content $(HANDOFF_WORK)/$(1)/gds_content.txt --released $(or $(RECORD_$(1)),none)

$(TARGET_$(1)): $(HANDOFF)/$(1)/manifest.json
	@sha256sum --check --quiet $(HANDOFF_WORK)/$(1)/signoff.key \
	    || { echo "FAIL handoff: the engine's databases changed while the handoff was made"; exit 1; }
	@echo "$(HANDOFF)/$(1): $$$$(ls $(HANDOFF)/$(1) | wc -l) files from $(RUN_$(1)), $$$$(tail -1 $(HANDOFF)/$(1)/$(1).timing_check.txt)"

# Each tie of the engine's layout to its sign-off must refuse a bad input: a DEF with one byte changed,
# a SPEF with one net's capacitance 1% higher, and a view with one byte changed. A run whose verdict is
# not PASS must be refused as well.
$(TARGET_$(1))-fault: $(HANDOFF_WORK)/$(1)/layout.txt
	@rm -rf $(HANDOFF_WORK)/$(1)/fault && mkdir -p $(HANDOFF_WORK)/$(1)/fault/run
	@$$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.index(b"PLACED ( ") + 9; \
	    data[at] = ord("1") if data[at] != ord("1") else ord("2"); open(sys.argv[2], "wb").write(data)' \
	    $(PD_$(1))/final.def $(HANDOFF_WORK)/$(1)/fault/final.def
	@awk '!done && /^\*D_NET / { $$$$3 = sprintf("%.6g", $$$$3 * 1.01); done = 1 } 1' \
	    $(HANDOFF_WORK)/$(1)/layout/final.spef > $(HANDOFF_WORK)/$(1)/fault/final.spef
	@sed '0,/SIZE 135.648/s//SIZE 135.649/' $(PD_$(1))/$(1).lef > $(HANDOFF_WORK)/$(1)/fault/$(1).lef
	@for entry in def:$(HANDOFF_WORK)/$(1)/fault/final.def:$(HANDOFF_WORK)/$(1)/layout/final.spef:$(PD_$(1))/$(1).lef:handoff:def \
	    spef:$(HANDOFF_WORK)/$(1)/layout/final.def:$(HANDOFF_WORK)/$(1)/fault/final.spef:$(PD_$(1))/$(1).lef:handoff:spef \
	    view:$(HANDOFF_WORK)/$(1)/layout/final.def:$(HANDOFF_WORK)/$(1)/layout/final.spef:$(HANDOFF_WORK)/$(1)/fault/$(1).lef:handoff:view; do \
	    IFS=: read -r name def spef lef expect <<< "$$$$entry"; log=$(HANDOFF_WORK)/$(1)/fault/$$$$name.log; \
	    if $$(PYTHON) scripts/handoff.py layout --def $(PD_$(1))/final.def --def-again $$$$def \
	        --spef $(PD_$(1))/final.spef --spef-again $$$$spef \
	        --view $$$$lef=$(HANDOFF_WORK)/$(1)/pd/engine/$(1).lef > $$$$log 2>&1; then \
	        echo "$$$$name: the layout tie passed a bad input"; exit 1; fi; \
	    grep -q "^FAIL $$$$expect" $$$$log || { echo "$$$$name: failed, but not with '$$$$expect'"; cat $$$$log; exit 1; }; \
	    echo "$$$$name: $$$$(grep -m1 '^FAIL' $$$$log)"; \
	done
	@sed 's/"verdict": "PASS"/"verdict": "FAIL"/' $(RUN_$(1))/report.json > $(HANDOFF_WORK)/$(1)/fault/run/report.json
	@if $$(PYTHON) scripts/handoff.py current --require-pass $(HANDOFF_WORK)/$(1)/fault/run \
	    > $(HANDOFF_WORK)/$(1)/fault/verdict.log 2>&1; then \
	    echo "verdict: the currency check passed a failed run"; exit 1; fi
	@echo "verdict: $$$$(grep -A1 '^FAIL' $(HANDOFF_WORK)/$(1)/fault/verdict.log | tail -1)"
endef

$(foreach engine,$(HANDOFF_ENGINES),$(eval $(call handoff_engine,$(engine))))

# THE TOPS
# For each top: the currency of its run, copies, spares, netlists, views and constraints. The flow's
# scripts read a top from build_dir top, so each top gets a folder of links to its handed-off DEF and its
# abstract of its engine, and PD_BUILD names it. They read the views of the top's engine from that
# engine's handoff, under the flow's names, through ENGINE_LEF.
HANDOFF_FILES :=

# $(call handoff_top_folder,TOP)
define handoff_top_folder
	rm -rf $(HANDOFF_WORK)/$(1)/pd/top $(HANDOFF_WORK)/$(1)/engine_views
	mkdir -p $(HANDOFF_WORK)/$(1)/pd/top $(HANDOFF_WORK)/$(1)/engine_views
	ln -s $(abspath $(PD_$(1))/final.def) $(HANDOFF_WORK)/$(1)/pd/top/final.def
	ln -s $(abspath $(ABSTRACT_$(1))) $(HANDOFF_WORK)/$(1)/pd/top/$(BLOCK_$(1)).lef
	ln -s $(abspath $(HANDOFF))/$(BLOCK_$(1))/$(BLOCK_$(1)).lef $(HANDOFF_WORK)/$(1)/engine_views/
	$(foreach corner,$(HANDOFF_CORNERS),ln -s $(abspath $(HANDOFF))/$(BLOCK_$(1))/$(BLOCK_$(1))_$(corner).lib \
	    $(HANDOFF_WORK)/$(1)/engine_views/$(BLOCK_$(1))_$(VIEW_CORNER_$(corner)).lib &&) true
endef

# $(call handoff_flow_env,TOP): the settings of the top's flow scripts in the handoff's sessions
handoff_flow_env = PD_BUILD=$(abspath $(HANDOFF_WORK)/$(1)/pd) \
    ENGINE_LEF=$(abspath $(HANDOFF_WORK)/$(1)/engine_views)/$(BLOCK_$(1)).lef $(FLOW_ENV_$(1))

define handoff_top
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).gds $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(1)/$(1).spares.csv \
    $(foreach config,$(CONFIGS_$(1)),$(HANDOFF)/$(1)/$(notdir $(config))) \
    $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v \
    $(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) \
    $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/$(1)/$(1).$(subst /,.,$(session)).sdc)

$(HANDOFF_WORK)/$(1)/signoff.key: scripts/handoff.py FORCE
	$$(call handoff_current,$(RUN_$(1)))
	$$(call handoff_key,$(RUN_$(1))/report.json $(RUN_$(1))/parasitics/SS.spef $(PD_$(1))/final.def $(PD_$(1))/final.gds \
	    $(ABSTRACT_$(1)) $(KEY_EXTRA_$(1)))

$(call handoff_copy,$(HANDOFF)/$(1)/$(1).gds,$(PD_$(1))/final.gds,$(HANDOFF_WORK)/$(1)/signoff.key)
$(call handoff_copy,$(HANDOFF)/$(1)/$(1).spef,$(RUN_$(1))/parasitics/SS.spef,$(HANDOFF_WORK)/$(1)/signoff.key)
$(foreach config,$(CONFIGS_$(1)),$(call handoff_copy,$(HANDOFF)/$(1)/$(notdir $(config)),$(config),$(HANDOFF_WORK)/$(1)/signoff.key $(config))
)

$(HANDOFF)/$(1)/$(1).spares.csv: $(HANDOFF_WORK)/$(1)/signoff.key
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff.py spares $(HANDOFF_CELL_LEF) --def $(PD_$(1))/final.def --out $$@

$(HANDOFF_WORK)/$(1)/netlists.key: $(HANDOFF_WORK)/$(1)/signoff.key flow/common/write_routed_netlist.tcl \
    flow/common/stage.tcl flow/common/platform.tcl flow/top/settings.tcl FORCE
	$$(call handoff_key,)

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v &: $(HANDOFF_WORK)/$(1)/netlists.key
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs $(HANDOFF)/$(1)
	$$(call handoff_top_folder,$(1))
	$$(PERIOD_$(1)) $$(call handoff_flow_env,$(1)) NETLIST_LEVEL=top NETLIST_OUT=$(HANDOFF)/$(1)/$(1) \
	    $$(PNR) flow/common/write_routed_netlist.tcl > $(HANDOFF_WORK)/$(1)/logs/netlist.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/$(1)/logs/netlist.log; exit 1; }

# LEF and one timing view a corner, each corner in a session of its own, timed with the SPEF that is
# handed off.
$(HANDOFF_WORK)/$(1)/views.key: $(HANDOFF_WORK)/$(1)/signoff.key $(HANDOFF)/$(1)/$(1).spef flow/top/20_views.tcl \
    flow/top/settings.tcl flow/common/stage.tcl flow/common/platform.tcl flow/common/corners.tcl \
    flow/common/query.tcl $(CONSTRAINTS_$(1)) $(HANDOFF)/$(BLOCK_$(1))/$(BLOCK_$(1)).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK_$(1))/$(BLOCK_$(1))_$(corner).lib) FORCE
	$$(call handoff_key,)

$(HANDOFF)/$(1)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).lib) &: $(HANDOFF_WORK)/$(1)/views.key
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs $(HANDOFF_WORK)/$(1)/views
	$$(call handoff_top_folder,$(1))
	$$(PERIOD_$(1)) for corner in $(HANDOFF_CORNERS); do \
	    case $$$$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
	    $$(call handoff_flow_env,$(1)) VIEW_CORNER=$$$$view \
	        VIEW_DIR=$(abspath $(HANDOFF_WORK)/$(1)/views) VIEW_SPEF=$(HANDOFF)/$(1)/$(1).spef \
	        $$(PNR) flow/top/20_views.tcl > $(HANDOFF_WORK)/$(1)/logs/views_$$$$corner.log 2>&1 \
	        || { tail -30 $(HANDOFF_WORK)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	    cp $(HANDOFF_WORK)/$(1)/views/$(1)_$$$$view.lib $(HANDOFF)/$(1)/$(1)_$$$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_WORK)/$(1)/views/$(1).lef $(HANDOFF)/$(1)/

# One SDC a mode and corner, written from the handed-off netlist and SPEF.
$(HANDOFF_WORK)/$(1)/sdc.key: $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).spef $(HANDOFF)/$(BLOCK_$(1))/$(BLOCK_$(1)).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(BLOCK_$(1))/$(BLOCK_$(1))_$(corner).lib) $(HANDOFF_SEQ_LIBS) \
    scripts/handoff_sdc.tcl scripts/handoff_design.tcl $(CONSTRAINTS_$(1)) FORCE
	$$(call handoff_key,)

$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/$(1)/$(1).$(subst /,.,$(session)).sdc) &: $(HANDOFF_WORK)/$(1)/sdc.key
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	$$(call handoff_constraints,$(1),$(HANDOFF_WORK)/$(1)/logs/sdc)
endef

$(foreach top,$(HANDOFF_TOPS),$(eval $(call handoff_top,$(top))))

# The engine's placed DEF from before the spares went in must be refused.
handoff-spares-fault: build/pd/engine/9_place.odb
	@mkdir -p $(HANDOFF_WORK)/fault
	@if $(PYTHON) scripts/handoff.py spares $(HANDOFF_CELL_LEF) --def build/pd/engine/9_place.def \
	    --out $(HANDOFF_WORK)/fault/spares.csv > $(HANDOFF_WORK)/fault/spares.log 2>&1; then \
	    echo "the spare list passed a level without spares"; exit 1; fi
	@grep -m1 "^FAIL handoff: no spare cells" $(HANDOFF_WORK)/fault/spares.log

# ECO CHANGE LIST
# For the top of release 1.3: the spares that the ECO used, with master, cluster, location and what they
# now drive, the nets added and rewired, and the layers whose wires or vias differ from the released
# top's DEF, which are the masks to make again. A change to any cell, pin or supply wire stops it, since
# the base layers must stay as released.
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_ECO_LIST := $(HANDOFF)/ancud_ldpc/ancud_ldpc.eco.rst

$(HANDOFF_ECO_LIST): $(HANDOFF_WORK)/ancud_ldpc/signoff.key scripts/eco_compare.py scripts/spare_use.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py eco $(HANDOFF_CELL_LEF) --tech-lef $(HANDOFF_TECH_LEF) \
	    --base $(HANDOFF_BASE_TOP)/final.def --eco $(PD_ancud_ldpc)/final.def --out $@
HANDOFF_FILES += $(if $(HANDOFF_ECO),$(HANDOFF_ECO_LIST))

# The released top against itself has no change to list, and the released engine against the top
# is no metal-only change: each must be refused.
handoff-eco-fault:
	@mkdir -p $(HANDOFF_WORK)/fault
	@for entry in same:$(HANDOFF_BASE_TOP)/final.def:no.change other:build/pd/engine/final.def:base.layers; do \
	    IFS=: read -r name eco expect <<< "$$entry"; log=$(HANDOFF_WORK)/fault/eco_$$name.log; \
	    if $(PYTHON) scripts/handoff.py eco $(HANDOFF_CELL_LEF) --tech-lef $(HANDOFF_TECH_LEF) \
	        --base $(HANDOFF_BASE_TOP)/final.def --eco $$eco --out $(HANDOFF_WORK)/fault/eco_$$name.rst > $$log 2>&1; then \
	        echo "$$name: the change list passed a layout that is no metal-only ECO"; exit 1; fi; \
	    grep -q "^FAIL handoff: .*$$expect" $$log || { echo "$$name: failed, but not with '$$expect'"; cat $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 '^FAIL' $$log)"; \
	done

# TIMING FROM THE HANDOFF ALONE
# Each level in one session a mode and corner, from the handoff folder and the kit only. Every setup
# and hold figure of the level's sign-off report, by mode and corner, must come out within the tolerance.
# HANDOFF_CHECK_DIR names another folder to check, as the fault run below does.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)/timing

# $(call handoff_timing,LEVELS)
define handoff_timing
	@rm -rf $(HANDOFF_CHECK_WORK) && mkdir -p $(HANDOFF_CHECK_WORK)
	@printf '%s\n' $(foreach level,$(1),$(foreach session,$(HANDOFF_SESSIONS),$(level)/$(session)/$(BLOCK_$(level)))) \
	    | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'set -- $$(echo {} | tr / " "); \
	        HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_BLOCK=$$4 HANDOFF_LEVEL=$$1 HANDOFF_MODE=$$2 HANDOFF_CORNER=$$3 \
	        $(HANDOFF_TIMER) scripts/handoff_timing.tcl > $(HANDOFF_CHECK_WORK)/$$1_$$2_$$3.log 2>&1; \
	        echo "$$1 $$2 $$3 exit $$?" >> $(HANDOFF_CHECK_WORK)/exits.txt'
	@status=0; for pair in $(foreach level,$(1),$(level)=$(RUN_$(level))); do \
	    level=$${pair%%=*}; run=$${pair#*=}; \
	    $(PYTHON) scripts/handoff.py compare --run $$run --tolerance-ps $(HANDOFF_TOLERANCE_PS) \
	        $(HANDOFF_CHECK_WORK)/$${level}_*.log > $(HANDOFF_CHECK_WORK)/$$level.txt; code=$$?; \
	    cat $(HANDOFF_CHECK_WORK)/$$level.txt; [ $$code -eq 0 ] || status=1; \
	done; \
	grep -h '^FAIL' $(HANDOFF_CHECK_WORK)/*.log; \
	if grep -qv ' exit 0$$' $(HANDOFF_CHECK_WORK)/exits.txt; then grep -v ' exit 0$$' $(HANDOFF_CHECK_WORK)/exits.txt; status=1; fi; \
	test $$(wc -l < $(HANDOFF_CHECK_WORK)/exits.txt) -eq $(words $(foreach level,$(1),$(HANDOFF_SESSIONS))) || status=1; \
	cat $(foreach level,$(1),$(HANDOFF_CHECK_WORK)/$(level).txt) > $(HANDOFF_CHECK_WORK)/comparison.txt; \
	exit $$status
endef

# The levels that make handoff writes: the tops and the engine they carry.
handoff-timing:
	$(call handoff_timing,$(HANDOFF_BLOCKS) $(HANDOFF_TOPS))

# BAD SPEF
# Copies of the handoff with the top's SPEF spoilt, each checked as above, and each must fail. In
# "resistance" every resistance of the handed-off SPEF is 10% higher, which must move the figures; in
# "flow" it is the flow's own extraction (final.spef of the top's layout), which sets no via resistance
# and may come from a later layout, so the figures or the annotation must fail.
HANDOFF_SPEF_FAULTS := resistance flow

handoff-timing-fault:
	@rm -rf $(HANDOFF_WORK)/fault
	@for fault in $(HANDOFF_SPEF_FAULTS); do \
	    copy=$(HANDOFF_WORK)/fault/$$fault/handoff; mkdir -p $$copy/ancud_ldpc; \
	    ln -s $(abspath $(HANDOFF))/$(BLOCK_ancud_ldpc) $(abspath $(HANDOFF))/kit $$copy/; \
	    for file in $(abspath $(HANDOFF))/ancud_ldpc/*; do ln -s $$file $$copy/ancud_ldpc/; done; \
	    rm $$copy/ancud_ldpc/ancud_ldpc.spef; \
	    case $$fault in \
	    resistance) awk '/^\*RES/ { section = 1; print; next } /^\*(END|CAP|CONN|D_NET)/ { section = 0 } \
	        section && NF == 4 { $$4 = sprintf("%.6g", $$4 * 1.1) } 1' $(HANDOFF)/ancud_ldpc/ancud_ldpc.spef \
	        > $$copy/ancud_ldpc/ancud_ldpc.spef;; \
	    flow) cp $(PD_ancud_ldpc)/final.spef $$copy/ancud_ldpc/ancud_ldpc.spef;; \
	    esac; \
	    if $(MAKE) --no-print-directory handoff-timing-levels HANDOFF_CHECK_LEVELS=ancud_ldpc HANDOFF_CHECK_DIR=$$copy \
	        HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/fault/$$fault/timing > $(HANDOFF_WORK)/fault/$$fault/check.log 2>&1; then \
	        echo "$$fault: the handoff timing passed a wrong SPEF"; exit 1; fi; \
	    missed=$$(grep -cE '^FAIL \S+_slack_\S+ +[-+][0-9.]+ +[-+][0-9.]+ +[-+][0-9.]+$$' \
	        $(HANDOFF_WORK)/fault/$$fault/timing/comparison.txt); \
	    if [ $$fault = resistance ] && [ $$missed -eq 0 ]; then echo "$$fault: failed, but on no figure"; exit 1; fi; \
	    echo "$$fault: failed as it must, $$missed figures missed"; \
	    grep -E '^FAIL' $(HANDOFF_WORK)/fault/$$fault/check.log | sort -u | head -4; \
	done

.PHONY: handoff-timing-levels
handoff-timing-levels:
	$(call handoff_timing,$(HANDOFF_CHECK_LEVELS))

# MERGED GDS
# Each top's GDS must hold its engines, each with its own layout. The fault run gives the engine's GDS
# in place of the top's, which the check must refuse.
HANDOFF_GDS_CHECK = $(PYTHON_EXE) scripts/handoff_gds.py --top $(1) --block $(BLOCK_$(1)) --copies $(ENGINES_$(1))

handoff-gds-fault:
	if $(call HANDOFF_GDS_CHECK,ancud_ldpc) $(HANDOFF)/ldpc_engine/ldpc_engine.gds; then echo "the GDS check passed the engine's GDS"; exit 1; fi
	@echo "the GDS check refused the engine's GDS as the top's, as it must"

# MANIFEST
# Every file with its checksum and source, the commit and the sign-off runs. The timing comparison goes
# into the folder too: each engine's from its own step, which is not run again, and the tops' made here.
handoff: $(foreach block,$(HANDOFF_BLOCKS),$(TARGET_$(block))) $(HANDOFF_FILES)
	$(foreach top,$(HANDOFF_TOPS),$(call HANDOFF_GDS_CHECK,$(top)) $(HANDOFF)/$(top)/$(top).gds &&) true
	$(MAKE) --no-print-directory handoff-timing-levels HANDOFF_CHECK_LEVELS="$(HANDOFF_TOPS)"
	cat $(foreach block,$(HANDOFF_BLOCKS),$(HANDOFF)/$(block)/$(block).timing_check.txt) $(HANDOFF_WORK)/timing/comparison.txt \
	    > $(HANDOFF)/timing_check.txt
	@for key in $(foreach level,$(HANDOFF_BLOCKS) $(HANDOFF_TOPS),$(HANDOFF_WORK)/$(level)/signoff.key); do \
	    sha256sum --check --quiet $$key || { echo "FAIL handoff: the databases of $$key changed while the handoff was made"; exit 1; }; \
	done
	$(PYTHON) scripts/handoff.py manifest --folder $(HANDOFF) --target "make handoff" \
	    $(foreach block,$(HANDOFF_BLOCKS),$(call engine_manifest_args,$(block))) \
	    $(foreach top,$(HANDOFF_TOPS),--layout $(top)=$(PD_$(top)) --run $(top)=$(RUN_$(top)) \
	    $(addprefix --config $(top)=,$(CONFIGS_$(top)))) $(if $(HANDOFF_ECO),--eco-base $(HANDOFF_BASE_TOP))

# THE ENGINE AS RELEASED
# The engine's routed DEF must be release 1.2's byte for byte, and its GDS the released one by content
# (scripts/gds_content.py: cells, hierarchy and every shape by layer and datatype), since each merge
# writes its own time stamps. Both values are in runs/engine_gds_content.txt, written from a release
# run's build folder by make engine-released-record ENGINE_RECORD_BUILD=FOLDER ENGINE_RECORD_RUN=TEXT.
ENGINE_RELEASED_DEF ?= build/pd/engine/final.def
ENGINE_RELEASED_GDS ?= build/pd/engine/final.gds
ENGINE_RELEASE_CHECK ?= build/checks/engine_release

engine-released:
	@mkdir -p $(ENGINE_RELEASE_CHECK)
	@def=$$(awk '$$1 == "def_sha256" { print $$2 }' $(ENGINE_RELEASE_RECORD)); \
	content=$$(awk '$$1 == "gds_content_sha256" { print $$2 }' $(ENGINE_RELEASE_RECORD)); \
	if [ $${#def} -ne 64 ] || [ $${#content} -ne 64 ]; then \
	    echo "FAIL engine-released: no def_sha256 or gds_content_sha256 in $(ENGINE_RELEASE_RECORD)"; exit 1; fi; \
	status=0; actual=$$(sha256sum < $(ENGINE_RELEASED_DEF) | cut -c1-64); \
	if [ "$$actual" = "$$def" ]; then echo "PASS engine-released:def $(ENGINE_RELEASED_DEF) sha256 $$def"; \
	else echo "FAIL engine-released:def $(ENGINE_RELEASED_DEF) sha256 '$$actual', released $$def"; status=1; fi; \
	$(PYTHON_EXE) scripts/gds_content.py --expect $$content --detail $(ENGINE_RELEASE_CHECK)/gds_content.txt \
	    $(ENGINE_RELEASED_GDS) > $(ENGINE_RELEASE_CHECK)/gds_content.log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && head -1 $(ENGINE_RELEASE_CHECK)/gds_content.log | grep -q "^$$content "; then \
	    echo "PASS engine-released:gds $$(head -1 $(ENGINE_RELEASE_CHECK)/gds_content.log)"; \
	else echo "FAIL engine-released:gds $(ENGINE_RELEASED_GDS) is not the released engine by content"; \
	    cat $(ENGINE_RELEASE_CHECK)/gds_content.log; status=1; fi; \
	exit $$status

# The merge of make route-engine, made again into a folder of its own: its bytes must differ from the
# build's GDS (the time stamps), and its content must be the released one.
engine-released-merge: build/pd/engine/final.def flow/common/merge_gds.py
	@mkdir -p $(ENGINE_RELEASE_CHECK)_merge
	$(PYTHON_EXE) flow/common/merge_gds.py --def build/pd/engine/final.def --top ldpc_engine $(ENGINE_GDS_INPUTS) \
	    --allow-empty 'fake.*' --out $(ENGINE_RELEASE_CHECK)_merge/final.gds > $(ENGINE_RELEASE_CHECK)_merge/merge.log 2>&1 \
	    || { tail -20 $(ENGINE_RELEASE_CHECK)_merge/merge.log; exit 1; }
	@if cmp -s $(ENGINE_RELEASE_CHECK)_merge/final.gds build/pd/engine/final.gds; then \
	    echo "the merge again is byte-identical to build/pd/engine/final.gds, so the content check is not shown"; exit 1; fi
	@echo "bytes: $$(cmp $(ENGINE_RELEASE_CHECK)_merge/final.gds build/pd/engine/final.gds | head -1)"
	$(MAKE) --no-print-directory engine-released ENGINE_RELEASED_GDS=$(ENGINE_RELEASE_CHECK)_merge/final.gds \
	    ENGINE_RELEASE_CHECK=$(ENGINE_RELEASE_CHECK)_merge

# A GDS with one shape moved and a DEF with one byte changed must each fail. The same GDS written again
# by KLayout without the move must pass, so that the failure is the shape's.
ENGINE_RELEASE_FAULT := $(ENGINE_RELEASE_CHECK)_fault

engine-released-fault:
	@rm -rf $(ENGINE_RELEASE_FAULT) && mkdir -p $(ENGINE_RELEASE_FAULT)
	$(PYTHON_EXE) scripts/gds_shape_fault.py build/pd/engine/final.gds --out $(ENGINE_RELEASE_FAULT)/rewritten.gds --move 0
	$(PYTHON_EXE) scripts/gds_shape_fault.py build/pd/engine/final.gds --out $(ENGINE_RELEASE_FAULT)/moved.gds --move 36
	@$(PYTHON) -c 'import sys; data = bytearray(open(sys.argv[1], "rb").read()); at = data.index(b"PLACED ( ") + 9; \
	    data[at] = ord("1") if data[at] != ord("1") else ord("2"); open(sys.argv[2], "wb").write(data)' \
	    build/pd/engine/final.def $(ENGINE_RELEASE_FAULT)/changed.def
	@echo "$$(cmp build/pd/engine/final.def $(ENGINE_RELEASE_FAULT)/changed.def)"
	@$(MAKE) --no-print-directory engine-released ENGINE_RELEASED_GDS=$(ENGINE_RELEASE_FAULT)/rewritten.gds \
	    ENGINE_RELEASE_CHECK=$(ENGINE_RELEASE_FAULT)/rewritten > $(ENGINE_RELEASE_FAULT)/rewritten.log 2>&1 \
	    || { cat $(ENGINE_RELEASE_FAULT)/rewritten.log; echo "rewritten: the unmoved GDS failed"; exit 1; }
	@echo "rewritten: $$(grep '^PASS engine-released:gds' $(ENGINE_RELEASE_FAULT)/rewritten.log)"
	@for entry in moved:ENGINE_RELEASED_GDS=$(ENGINE_RELEASE_FAULT)/moved.gds:gds \
	    changed:ENGINE_RELEASED_DEF=$(ENGINE_RELEASE_FAULT)/changed.def:def; do \
	    IFS=: read -r name setting expect <<< "$$entry"; log=$(ENGINE_RELEASE_FAULT)/$$name.log; \
	    if $(MAKE) --no-print-directory engine-released $$setting ENGINE_RELEASE_CHECK=$(ENGINE_RELEASE_FAULT)/$$name \
	        > $$log 2>&1; then echo "$$name: the release check passed a changed engine"; exit 1; fi; \
	    grep -q "^FAIL engine-released:$$expect" $$log || { echo "$$name: failed, but not on $$expect"; cat $$log; exit 1; }; \
	    echo "$$name: $$(grep -m1 "^FAIL engine-released:$$expect" $$log)"; \
	done

engine-released-record:
	@test -n "$(ENGINE_RECORD_BUILD)" && test -n "$(ENGINE_RECORD_RUN)" \
	    || { echo "name the release run's build folder and the run: ENGINE_RECORD_BUILD=FOLDER ENGINE_RECORD_RUN=TEXT"; exit 1; }
	$(PYTHON_EXE) scripts/gds_content.py $(ENGINE_RECORD_BUILD)/pd/engine/final.gds \
	    --record $(ENGINE_RELEASE_RECORD) --record-def $(ENGINE_RECORD_BUILD)/pd/engine/final.def \
	    --record-report $(ENGINE_RECORD_BUILD)/signoff/ldpc_engine/report.json --record-run "$(ENGINE_RECORD_RUN)"
	cat $(ENGINE_RELEASE_RECORD)
