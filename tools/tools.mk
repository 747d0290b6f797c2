comma := ,
empty :=
space := $(empty) $(empty)

# SOURCES
ENGINE_RTL ?= rtl/ldpc_engine.sv $(filter-out rtl/ldpc_engine.sv,$(wildcard rtl/eng_*.sv)) \
              $(wildcard rtl/sram_1r1w_*.sv) rtl/cg_icg.sv rtl/sync_2ff.sv
TOP_RTL ?= $(wildcard rtl/*.sv)
REGFILE_VIEWS ?= build/views/fakeregfile_64x64.lib build/views/fakeregfile_128x64.lib

# LIBRARIES
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
             $(KIT_LIB)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
             $(KIT_LIB)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz

# SYNTHESIS
# gatesyn tools/synth.tcl TOP OUT_DIR SDC BLACKBOXES SOURCES..
# Each netlist is keyed on the content of its inputs, so a fresh checkout or a rebuilt view of the
# same content keeps it.
build/synth/ldpc_engine.key: tools/synth.tcl tools/libraries.tcl constraints/ldpc_engine.sdc $(ENGINE_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ancud_ldpc.key: tools/synth.tcl tools/libraries.tcl constraints/ancud_ldpc.sdc $(TOP_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ldpc_engine/synth.v: build/synth/ldpc_engine.key
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl ldpc_engine $(@D) constraints/ldpc_engine.sdc "" $(ENGINE_RTL) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D).log

build/synth/ancud_ldpc/synth.v: build/synth/ancud_ldpc.key
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl ancud_ldpc $(@D) constraints/ancud_ldpc.sdc ldpc_engine $(TOP_RTL) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D).log

.PHONY: synth
synth: build/synth/ldpc_engine/synth.v build/synth/ancud_ldpc/synth.v

# SYNTHESIS OF THE RELEASE 1.3 ECO
# The top again, by the same script, from the frozen RTL with the patches of eco/ applied to a copy (make
# eco-sources, which ECO_SOURCES marks as done). The patch of the ECO layout is derived from this netlist,
# and sign-off compares that layout with it.
ECO_SOURCES ?= build/eco/src/applied
ECO_RTL_DIR ?= $(dir $(ECO_SOURCES))rtl
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(TOP_RTL))

$(ECO_TOP_RTL): $(ECO_SOURCES) ;

build/synth/ancud_ldpc_eco.key: tools/synth.tcl tools/libraries.tcl constraints/ancud_ldpc.sdc $(ECO_TOP_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ancud_ldpc_eco/synth.v: build/synth/ancud_ldpc_eco.key
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl ancud_ldpc $(@D) constraints/ancud_ldpc.sdc ldpc_engine $(ECO_TOP_RTL) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D).log

.PHONY: synth-eco
synth-eco: build/synth/ancud_ldpc_eco/synth.v

# CELLS BY UNIT
# A second build keeps the units apart for counting. Its total lies within 3% of the flat netlist's.
ENGINE_UNITS := sched/* shifter/* syndrome/* load/* drain/* $(foreach lane,$(shell seq 0 80),gen_lane[$(lane)].lane/*)
TOP_UNITS := u_ingress/* u_dispatch/* u_release/* u_budget/* u_egress/* u_regs/* u_cdc/* u_status/* u_reset/*

build/synth/units/ldpc_engine.txt: tools/units.tcl tools/unit_table.tcl build/synth/ldpc_engine/synth.v
	rm -rf build/synth/units/ldpc_engine
	mkdir -p build/synth/units
	gatesyn tools/units.tcl ldpc_engine build/synth/units/ldpc_engine constraints/ldpc_engine.sdc "" \
	    "$(ENGINE_UNITS)" $(ENGINE_RTL) > build/synth/units/ldpc_engine.log 2>&1 \
	    || { tail -20 build/synth/units/ldpc_engine.log; exit 1; }
	tclsh tools/unit_table.tcl build/synth/units/ldpc_engine/cells_by_module.txt ldpc_engine > $@
	cat $@

build/synth/units/ancud_ldpc.txt: tools/units.tcl tools/unit_table.tcl build/synth/ancud_ldpc/synth.v
	rm -rf build/synth/units/ancud_ldpc
	mkdir -p build/synth/units
	gatesyn tools/units.tcl ancud_ldpc build/synth/units/ancud_ldpc constraints/ancud_ldpc.sdc ldpc_engine \
	    "$(TOP_UNITS)" $(TOP_RTL) > build/synth/units/ancud_ldpc.log 2>&1 \
	    || { tail -20 build/synth/units/ancud_ldpc.log; exit 1; }
	tclsh tools/unit_table.tcl build/synth/units/ancud_ldpc/cells_by_module.txt ancud_ldpc > $@
	cat $@

.PHONY: synth-units
synth-units: build/synth/units/ldpc_engine.txt build/synth/units/ancud_ldpc.txt

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder, so each job runs in the real
# folder with its inputs one level below. Scan outputs are taken off both sides, and only exit 0 passes.
# Where the reference holds an x (a read past the end of an array), the netlist's choice there is let pass.
# The top has two clocks, so its job turns the control rule off and leaves the crossings to sign-off.
EQUIV_SOURCES_ldpc_engine := $(ENGINE_RTL)
EQUIV_CLOCKS_ldpc_engine := clk_core
EQUIV_SOURCES_ancud_ldpc := $(TOP_RTL)
EQUIV_BOXES_ancud_ldpc := --blackbox ldpc_engine
EQUIV_CLOCKS_ancud_ldpc := clk_core, clk_cfg
EQUIV_EXTRA_ancud_ldpc := control_rule: off

build/synth/equiv/%/pass: build/synth/%/synth.v tools/eqcheck_job.yaml tools/drop_port.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	mkdir -p $(@D)/in
	gatesyn ref --top $* $(addprefix --lib ,$(CELL_LIBS) $(REGFILE_VIEWS)) $(EQUIV_BOXES_$*) \
	    --remove-port scan_out --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(EQUIV_SOURCES_$*)
	tclsh tools/drop_port.tcl build/synth/$*/synth.v scan_out $(@D)/in/net.v
	cp -r build/synth/$*/stages $(@D)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@TOP@|$*|' -e 's|@CLOCKS@|$(EQUIV_CLOCKS_$*)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(CELL_LIBS) $(abspath $(REGFILE_VIEWS)))|' \
	    tools/eqcheck_job.yaml > $(@D)/job.yaml
	$(if $(EQUIV_EXTRA_$*),echo '$(EQUIV_EXTRA_$*)' >> $(@D)/job.yaml)
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -1 eqcheck.out; test $$status -eq 0
	touch $@

.PHONY: equiv
equiv: build/synth/equiv/ldpc_engine/pass build/synth/equiv/ancud_ldpc/pass

# EQUIVALENCE OF THE PLACED ENGINE
# The netlist after global placement carries the scan flops, the stitched chains and the repair buffers;
# with the scan enable held at 0 it must still equal the RTL. Synthesis's inner stages guide the proof,
# since the registers keep their names through the scan swap.
build/pd/engine/9_place.v: build/pd/engine/9_place.odb flow/common/write_netlist.tcl
	NETLIST_LEVEL=engine NETLIST_STAGE=9_place $(PNR) flow/common/write_netlist.tcl > build/pd/engine/logs/9_netlist.log 2>&1

build/pd/equiv/ldpc_engine/pass: build/pd/engine/9_place.v build/synth/ldpc_engine/synth.v tools/eqcheck_job.yaml tools/drop_port.tcl
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top ldpc_engine $(addprefix --lib ,$(CELL_LIBS) $(REGFILE_VIEWS)) \
	    --remove-port scan_out --findings $(@D)/in/ref.findings -o $(@D)/in/ref.v $(ENGINE_RTL)
	tclsh tools/drop_port.tcl build/pd/engine/9_place.v scan_out $(@D)/in/net.v
	cp -r build/synth/ldpc_engine/stages $(@D)/in/stages
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/in/ref.findings; \
	    then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@TOP@|ldpc_engine|' -e 's|@CLOCKS@|clk_core|' -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(CELL_LIBS) $(abspath $(REGFILE_VIEWS)))|' \
	    tools/eqcheck_job.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	    status=$$?; tail -1 eqcheck.out; test $$status -eq 0
	touch $@

.PHONY: equiv-placed
equiv-placed: build/pd/equiv/ldpc_engine/pass

# FOUR-STATE BENCH
# Every run of the testbench in the four-state simulator; a run passes only when its last line is BENCH PASS.
BENCH_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/ancud_ldpc.json'))['bench']['plusargs']))")
BENCH_FILES := tb/tb_ancud_ldpc.sv $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ancud_ldpc.json'))['files']))") \
               tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: bench-4state
bench-4state:
	@mkdir -p build/bench4
	printf '%s\n' $(BENCH_FILES) > build/bench4/files.f
	@status=0; for test in $(BENCH_TESTS); do \
	    timeout 900 poppy sim -f build/bench4/files.f --top tb_ancud_ldpc --seed 1 --threads 4 \
	        --cache build/bench4/cache +test=$$test +period_ns=1.0 > build/bench4/$$test.log 2>&1; \
	    last=$$(grep -v '^- ' build/bench4/$$test.log | tail -1); \
	    echo "$$test: $$last"; \
	    case "$$last" in "BENCH PASS") ;; *) status=1 ;; esac; \
	done; exit $$status

# LAYOUT
# The layout stages are OpenROAD Tcl; the router runs them one session a stage with a pinned thread count.
PNR = laypnr -threads $(PD_THREADS) -no_splash -exit
# Options of the router's own that the stages take through the hook file; the file keys every stage.
LAYOUT_TOOL_FILES := tools/layout_hooks.tcl
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# The ECO stage takes the router's own means of holding its nets to their layers from a hook file of its
# own, which keys that stage alone.
ECO_TOOL_FILES := tools/eco_hooks.tcl
export ECO_HOOKS := $(abspath tools/eco_hooks.tcl)

# SYNTHESIS OF RELEASE 1.4.1
# The eight-engine top by the same script, from the copy that make fix-sources patches.
FIX_SOURCES ?= build/fix/src/applied
FIX_RTL_DIR ?= $(dir $(FIX_SOURCES))rtl
FIX_TOP_RTL := $(patsubst rtl/%,$(FIX_RTL_DIR)/%,$(TOP_RTL))

$(FIX_TOP_RTL): $(FIX_SOURCES) ;

build/synth/ancud_ldpc_fix.key: tools/synth.tcl tools/libraries.tcl constraints/ancud_ldpc.sdc $(FIX_TOP_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ancud_ldpc_fix/synth.v: build/synth/ancud_ldpc_fix.key
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl ancud_ldpc $(@D) constraints/ancud_ldpc.sdc ldpc_engine $(FIX_TOP_RTL) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }

.PHONY: synth-fix
synth-fix: build/synth/ancud_ldpc_fix/synth.v

# SYNTHESIS OF THE RELEASE 1.4 DERIVATIVE
# The six-engine top (ancud_ldpc6) by the same script, from the copy that make derivative-sources patches.
DERIVATIVE_SOURCES ?= build/derivative/src/applied
DERIVATIVE_RTL_DIR ?= $(dir $(DERIVATIVE_SOURCES))rtl
DERIVATIVE_TOP_RTL := $(patsubst rtl/%,$(DERIVATIVE_RTL_DIR)/%,$(TOP_RTL))

$(DERIVATIVE_TOP_RTL): $(DERIVATIVE_SOURCES) ;

build/synth/ancud_ldpc6.key: tools/synth.tcl tools/libraries.tcl constraints/ancud_ldpc.sdc $(DERIVATIVE_TOP_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ancud_ldpc6/synth.v: build/synth/ancud_ldpc6.key
	rm -rf $(@D) && mkdir -p $(@D)
	gatesyn tools/synth.tcl ancud_ldpc6 $(@D) constraints/ancud_ldpc.sdc ldpc_engine $(DERIVATIVE_TOP_RTL) > $(@D).log 2>&1 \
	    || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D).log

.PHONY: synth-derivative
synth-derivative: build/synth/ancud_ldpc6/synth.v

# SYNTHESIS OF THE RELEASE 1.5 SPEED GRADE
# Both levels of the 1.1 GHz grade by the same script, from the copy that make grade-sources patches, at
# the grade's core period (mk/grade.mk).
GRADE_SOURCES ?= build/grade/src/applied
GRADE_RTL_DIR ?= $(dir $(GRADE_SOURCES))rtl
GRADE_ENGINE_RTL := $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(ENGINE_RTL))
GRADE_TOP_RTL := $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(TOP_RTL))

$(sort $(GRADE_ENGINE_RTL) $(GRADE_TOP_RTL)): $(GRADE_SOURCES) ;

build/synth/ldpc_engine_g11.key: tools/synth.tcl tools/libraries.tcl constraints/ldpc_engine.sdc signoff/ldpc_engine_g11.toml signoff/ancud_ldpc_g11.toml \
    $(GRADE_ENGINE_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ancud_ldpc_g11.key: tools/synth.tcl tools/libraries.tcl constraints/ancud_ldpc.sdc signoff/ldpc_engine_g11.toml signoff/ancud_ldpc_g11.toml \
    $(GRADE_TOP_RTL) $(REGFILE_VIEWS) FORCE
	$(content_key)

build/synth/ldpc_engine_g11/synth.v: build/synth/ldpc_engine_g11.key
	rm -rf $(@D) && mkdir -p $(@D)
	$(GRADE_PERIOD_CHECK); CORE_PERIOD_PS=$$period gatesyn tools/synth.tcl ldpc_engine_g11 $(@D) constraints/ldpc_engine.sdc "" \
	    $(GRADE_ENGINE_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D).log

build/synth/ancud_ldpc_g11/synth.v: build/synth/ancud_ldpc_g11.key
	rm -rf $(@D) && mkdir -p $(@D)
	$(GRADE_PERIOD_CHECK); CORE_PERIOD_PS=$$period gatesyn tools/synth.tcl ancud_ldpc_g11 $(@D) constraints/ancud_ldpc.sdc \
	    ldpc_engine_g11 $(GRADE_TOP_RTL) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	grep -E "FLOW-04[0-2]|PROOF-001" $(@D).log

.PHONY: synth-grade
synth-grade: build/synth/ldpc_engine_g11/synth.v build/synth/ancud_ldpc_g11/synth.v
