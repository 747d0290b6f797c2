.PHONY: handoff handoff-timing handoff-timing-fault handoff-gds-fault handoff-spares-fault handoff-eco-fault

# HANDOFF
# Both levels for chip integration, in build/handoff, from the databases that the last sign-off runs
# read. `make signoff` comes first: the handoff reruns neither layout nor sign-off, and refuses to start
# when an input of either run has changed since. Each step below reruns when its inputs' content changes.
# The top of release 1.3 (HANDOFF_TOP_LAYOUT, an ECO on the released top's base layers) takes the
# released top's place when its DEF is there, with its own sign-off run and configuration, and the
# handoff then lists the changes against the released top.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_LEVELS := ldpc_engine ancud_ldpc
HANDOFF_TOP_LAYOUT ?= build/pd/top_eco
HANDOFF_BASE_TOP := build/pd/top
HANDOFF_ECO := $(if $(filter-out $(HANDOFF_BASE_TOP),$(HANDOFF_TOP_LAYOUT:%/=%)),$(wildcard $(HANDOFF_TOP_LAYOUT)/final.def))
PD_ldpc_engine := build/pd/engine
PD_ancud_ldpc := $(if $(HANDOFF_ECO),$(HANDOFF_TOP_LAYOUT),$(HANDOFF_BASE_TOP))
RUN_ldpc_engine := build/signoff/ldpc_engine
RUN_ancud_ldpc := $(if $(HANDOFF_ECO),build/signoff/ancud_ldpc_eco,build/signoff/ancud_ldpc)
HANDOFF_RUNS := $(RUN_ldpc_engine) $(RUN_ancud_ldpc)
# Each level's configuration and the files it includes, under their own names.
CONFIGS_ldpc_engine := signoff/ldpc_engine.toml signoff/ldpc_engine.limits.toml
CONFIGS_ancud_ldpc := $(if $(HANDOFF_ECO),signoff/ancud_ldpc_eco.toml,signoff/ancud_ldpc.toml) \
    signoff/ancud_ldpc.limits.toml signoff/ancud_ldpc_common.toml
HANDOFF_CORNERS := SS TT FF
HANDOFF_SESSIONS := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(mode)/$(corner)))
HANDOFF_TOLERANCE_PS := 0.1
HANDOFF_JOBS := 3
VIEW_CORNER_SS := slow
VIEW_CORNER_TT := typical
VIEW_CORNER_FF := fast

$(HANDOFF)/%: PD_THREADS := 4
$(HANDOFF_WORK)/%: PD_THREADS := 4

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

# SIGNED-OFF DATABASES
# The sign-off parasitics are the same at every corner (ASAP7 has one set of extraction rules), so one
# SPEF a level is handed off, and a difference between corners stops the handoff. The top's abstract of
# the engine is the released top's, which a metal-only ECO keeps.
HANDOFF_TOP_ENGINE_LEF := $(firstword $(wildcard $(PD_ancud_ldpc)/ldpc_engine.lef) $(HANDOFF_BASE_TOP)/ldpc_engine.lef)
HANDOFF_DATABASES := $(foreach level,$(HANDOFF_LEVELS),$(PD_$(level))/final.def $(PD_$(level))/final.gds) \
    build/pd/engine/ldpc_engine.lef $(foreach corner,slow typical fast,build/pd/engine/ldpc_engine_$(corner).lib) \
    $(HANDOFF_TOP_ENGINE_LEF) $(foreach run,$(HANDOFF_RUNS),$(run)/report.json $(run)/parasitics/SS.spef) \
    $(if $(HANDOFF_ECO),$(HANDOFF_BASE_TOP)/final.def)

$(HANDOFF_WORK)/signoff.key: scripts/handoff.py FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff.py current $(HANDOFF_RUNS) > $@.runs
	@for run in $(HANDOFF_RUNS); do for corner in TT FF; do \
	    cmp -s $$run/parasitics/SS.spef $$run/parasitics/$$corner.spef \
	        || { echo "FAIL handoff: $$run/parasitics/$$corner.spef differs from SS.spef"; exit 1; }; \
	done; done
	$(call handoff_key,$(HANDOFF_DATABASES))

# COPIES
# $(call handoff_copy,COPY,SOURCE,PREREQUISITES)
define handoff_copy
$(1): $(HANDOFF_WORK)/signoff.key $(3)
	@mkdir -p $$(@D)
	cp $(2) $$@
HANDOFF_FILES += $(1)
endef

$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).gds,$(PD_$(level))/final.gds)) \
    $(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(level).spef,$(RUN_$(level))/parasitics/SS.spef)) \
    $(foreach config,$(CONFIGS_$(level)),$(eval $(call handoff_copy,$(HANDOFF)/$(level)/$(notdir $(config)),$(config),$(config)))))
$(eval $(call handoff_copy,$(HANDOFF)/ldpc_engine/ldpc_engine.lef,build/pd/engine/ldpc_engine.lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF)/ldpc_engine/ldpc_engine_$(corner).lib,build/pd/engine/ldpc_engine_$(VIEW_CORNER_$(corner)).lib)))

# SPARE CELLS
# Every spare of a level with its master, cluster, placement origin and orientation, and whether an ECO
# has used it, from the DEF that sign-off read, for a metal-only ECO at the chip. A level without spares
# stops the handoff.
HANDOFF_CELL_LEF := --lef-dir $(FLOW_HOME)/platforms/asap7/lef

define handoff_spares
$(HANDOFF)/$(1)/$(1).spares.csv: $(HANDOFF_WORK)/signoff.key
	@mkdir -p $$(@D)
	$(PYTHON) scripts/handoff.py spares $(HANDOFF_CELL_LEF) --def $(PD_$(1))/final.def --out $$@
HANDOFF_FILES += $(HANDOFF)/$(1)/$(1).spares.csv
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(level))))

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

$(HANDOFF_ECO_LIST): $(HANDOFF_WORK)/signoff.key scripts/eco_compare.py scripts/spare_use.py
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

# SEQUENTIAL CELLS
# A copy of the kit's sequential library a Vt and corner, without the condition on the clock gates'
# arcs, which stops the clock in shift mode (scripts/strip_gate_condition.tcl). Sign-off times with
# such a copy, and timing from the handoff must too.
HANDOFF_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/kit/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
HANDOFF_FILES += $(HANDOFF_SEQ_LIBS)

$(HANDOFF)/kit/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/strip_gate_condition.tcl
	tclsh scripts/strip_gate_condition.tcl $< $@

# THE TOP'S LAYOUT FOLDER
# The flow's scripts read the top from build_dir top, so they get a folder of links to the handed-off
# top's DEF and its abstract of the engine, and PD_BUILD names it.
HANDOFF_PD := $(HANDOFF_WORK)/pd

define handoff_top_folder
	rm -rf $(HANDOFF_PD)/top && mkdir -p $(HANDOFF_PD)/top
	ln -s $(abspath $(PD_ancud_ldpc)/final.def) $(HANDOFF_PD)/top/final.def
	ln -s $(abspath $(HANDOFF_TOP_ENGINE_LEF)) $(HANDOFF_PD)/top/ldpc_engine.lef
endef

# ROUTED NETLISTS
HANDOFF_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).v $(HANDOFF)/$(level)/$(level).pg.v)
HANDOFF_FILES += $(HANDOFF_NETLISTS)

$(HANDOFF_WORK)/netlists.key: $(HANDOFF_WORK)/signoff.key flow/common/write_routed_netlist.tcl flow/common/stage.tcl \
    flow/common/platform.tcl flow/top/settings.tcl FORCE
	$(call handoff_key,)

$(HANDOFF_NETLISTS) &: $(HANDOFF_WORK)/netlists.key
	@mkdir -p $(HANDOFF_WORK)/logs
	NETLIST_LEVEL=engine NETLIST_OUT=$(HANDOFF)/ldpc_engine/ldpc_engine $(PNR) flow/common/write_routed_netlist.tcl \
	    > $(HANDOFF_WORK)/logs/netlist_engine.log 2>&1 || { tail -20 $(HANDOFF_WORK)/logs/netlist_engine.log; exit 1; }
	$(handoff_top_folder)
	PD_BUILD=$(abspath $(HANDOFF_PD)) NETLIST_LEVEL=top NETLIST_OUT=$(HANDOFF)/ancud_ldpc/ancud_ldpc \
	    $(PNR) flow/common/write_routed_netlist.tcl > $(HANDOFF_WORK)/logs/netlist_top.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/logs/netlist_top.log; exit 1; }

# VIEWS OF THE TOP
# LEF and one timing view a corner, each corner in a session of its own, timed with the SPEF that is
# handed off.
HANDOFF_TOP_VIEWS := $(HANDOFF)/ancud_ldpc/ancud_ldpc.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ancud_ldpc/ancud_ldpc_$(corner).lib)
HANDOFF_FILES += $(HANDOFF_TOP_VIEWS)

$(HANDOFF_WORK)/views.key: $(HANDOFF_WORK)/signoff.key $(HANDOFF)/ancud_ldpc/ancud_ldpc.spef flow/top/20_views.tcl \
    flow/top/settings.tcl flow/common/stage.tcl flow/common/platform.tcl flow/common/corners.tcl \
    flow/common/query.tcl constraints/ancud_ldpc.sdc FORCE
	$(call handoff_key,)

$(HANDOFF_TOP_VIEWS) &: $(HANDOFF_WORK)/views.key
	@mkdir -p $(HANDOFF_WORK)/logs $(HANDOFF_WORK)/views
	$(handoff_top_folder)
	for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in SS) view=slow;; TT) view=typical;; FF) view=fast;; esac; \
	    PD_BUILD=$(abspath $(HANDOFF_PD)) VIEW_CORNER=$$view VIEW_DIR=$(abspath $(HANDOFF_WORK)/views) \
	        VIEW_SPEF=$(HANDOFF)/ancud_ldpc/ancud_ldpc.spef \
	        $(PNR) flow/top/20_views.tcl > $(HANDOFF_WORK)/logs/views_$$corner.log 2>&1 \
	        || { tail -30 $(HANDOFF_WORK)/logs/views_$$corner.log; exit 1; }; \
	    cp $(HANDOFF_WORK)/views/ancud_ldpc_$$view.lib $(HANDOFF)/ancud_ldpc/ancud_ldpc_$$corner.lib || exit 1; \
	done
	cp $(HANDOFF_WORK)/views/ancud_ldpc.lef $(HANDOFF)/ancud_ldpc/

# CONSTRAINTS
# One SDC a level, mode and corner, written from the handed-off netlist and SPEF.
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF)/$(level)/$(level).$(subst /,.,$(session)).sdc))
HANDOFF_FILES += $(HANDOFF_SDC)

$(HANDOFF_WORK)/sdc.key: $(HANDOFF_NETLISTS) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/$(level).spef) \
    $(HANDOFF)/ldpc_engine/ldpc_engine.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/ldpc_engine/ldpc_engine_$(corner).lib) \
    $(HANDOFF_SEQ_LIBS) scripts/handoff_sdc.tcl scripts/handoff_design.tcl constraints/ldpc_engine.sdc \
    constraints/ancud_ldpc.sdc FORCE
	$(call handoff_key,)

$(HANDOFF_SDC) &: $(HANDOFF_WORK)/sdc.key
	@mkdir -p $(HANDOFF_WORK)/logs
	printf '%s\n' $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(HANDOFF_SESSIONS))) \
	    | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'set -- $$(echo {} | tr / " "); \
	        log=$(HANDOFF_WORK)/logs/sdc_$$1_$$2_$$3.log; \
	        HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=$$1 HANDOFF_MODE=$$2 HANDOFF_CORNER=$$3 $(HANDOFF_TIMER) scripts/handoff_sdc.tcl \
	            > $$log 2>&1 \
	            && grep -q "^wrote " $$log || { echo "constraints of {} failed, see $$log"; exit 255; }'

# TIMING FROM THE HANDOFF ALONE
# Each level in one session a mode and corner, from the handoff folder and the kit only. Every setup
# and hold figure of the level's sign-off report, by mode and corner, must come out within the tolerance.
# HANDOFF_CHECK_DIR names another folder to check, as the fault run below does.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_WORK ?= $(HANDOFF_WORK)/timing

# $(call handoff_timing,LEVELS)
define handoff_timing
	@rm -rf $(HANDOFF_CHECK_WORK) && mkdir -p $(HANDOFF_CHECK_WORK)
	@printf '%s\n' $(foreach level,$(1),$(addprefix $(level)/,$(HANDOFF_SESSIONS))) \
	    | xargs -P $(HANDOFF_JOBS) -I{} sh -c 'set -- $$(echo {} | tr / " "); \
	        HANDOFF_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_LEVEL=$$1 HANDOFF_MODE=$$2 HANDOFF_CORNER=$$3 \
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

handoff-timing:
	$(call handoff_timing,$(HANDOFF_LEVELS))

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
	    ln -s $(abspath $(HANDOFF))/ldpc_engine $(abspath $(HANDOFF))/kit $$copy/; \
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
# The top's GDS must hold the eight engines, each with its own layout. The fault run gives the engine's
# GDS in place of the top's, which the check must refuse.
HANDOFF_GDS_CHECK := $(PYTHON_EXE) scripts/handoff_gds.py --top ancud_ldpc --block ldpc_engine --copies 8

handoff-gds-fault:
	if $(HANDOFF_GDS_CHECK) $(HANDOFF)/ldpc_engine/ldpc_engine.gds; then echo "the GDS check passed the engine's GDS"; exit 1; fi
	@echo "the GDS check refused the engine's GDS as the top's, as it must"

# MANIFEST
# Every file with its checksum and source, the commit and the sign-off runs. The timing comparison goes
# into the folder too.
handoff: $(HANDOFF_FILES)
	$(HANDOFF_GDS_CHECK) $(HANDOFF)/ancud_ldpc/ancud_ldpc.gds
	$(MAKE) --no-print-directory handoff-timing
	cp $(HANDOFF_WORK)/timing/comparison.txt $(HANDOFF)/timing_check.txt
	@sha256sum $(HANDOFF_DATABASES) scripts/handoff.py | cmp -s - $(HANDOFF_WORK)/signoff.key \
	    || { echo "FAIL handoff: the databases changed while the handoff was made"; exit 1; }
	$(PYTHON) scripts/handoff.py manifest --folder $(HANDOFF) --target "make handoff" \
	    $(foreach level,$(HANDOFF_LEVELS),--layout $(level)=$(PD_$(level)) --run $(level)=$(RUN_$(level)) \
	    $(addprefix --config $(level)=,$(CONFIGS_$(level)))) $(if $(HANDOFF_ECO),--eco-base $(HANDOFF_BASE_TOP))
