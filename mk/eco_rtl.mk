.PHONY: eco-sources eco-bench eco-bench-fault eco-mutants eco-reset-4state eco-reset-4state-netlist

# RELEASE 1.3 SOURCES
# The RTL and the benches of release 1.2 stay frozen, so release 1.3 is a copy of them in build/eco/src
# with the patches of eco/ applied in the order below. A patch must apply exactly: a reject, fuzz or
# offset stops the build, and so does a patch in eco/ that the list leaves out.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/reset_4state.patch
ECO_FROZEN := $(sort $(shell find rtl tb -type f))

$(ECO_BUILD)/src.key: $(sort $(ECO_PATCHES) $(wildcard eco/*.patch)) $(ECO_FROZEN) FORCE
	$(content_key)

$(ECO_SRC)/applied: $(ECO_BUILD)/src.key
	@test "$(sort $(wildcard eco/*.patch))" = "$(sort $(ECO_PATCHES))" \
	    || { echo "eco/ holds $(sort $(wildcard eco/*.patch)), ECO_PATCHES $(sort $(ECO_PATCHES))"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(abspath .)/$$patch > $(ECO_BUILD)/patch.log 2>&1; code=$$?; \
	    cat $(ECO_BUILD)/patch.log; \
	    if [ $$code -ne 0 ] || grep -qiE 'offset|fuzz|reject|malformed' $(ECO_BUILD)/patch.log; then \
	        echo "$$patch does not apply exactly to the frozen sources"; exit 1; \
	    fi; \
	done
	printf '%s\n' $(ECO_PATCHES) > $@

eco-sources: $(ECO_SRC)/applied

# File lists and bench runs of both releases, from their design descriptions.
design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")
ECO_RTL_FILES = $(call design_files,designs/ancud_ldpc_eco.json)
BASE_RTL_FILES = $(call design_files,designs/ancud_ldpc.json)
ECO_BENCH_TESTS = $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/ancud_ldpc_eco.json'))['bench']['plusargs']))")
ECO_MODELS := $(addprefix $(ECO_SRC)/,$(OWN_MODELS))

# BENCH
# The top's bench of release 1.3 in sign-off, on the patched RTL.
eco-bench: $(ECO_SRC)/applied
	$(HEAVY_LOCK) signoff run signoff/ancud_ldpc_eco.toml --only lock,design,bench --out build/signoff/ancud_ldpc_eco.bench -j 4

# The same bench in the simulator on release 1.2's RTL must fail in the cases of the new rule, where a
# probe codeword after a strobe decodes at a limit that release 1.3 does not give.
ECO_FAULT_DIR := $(ECO_BUILD)/fault

eco-bench-fault: $(ECO_SRC)/applied
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	printf '%s\n' $(ECO_SRC)/tb/tb_ancud_ldpc.sv $(BASE_RTL_FILES) $(ECO_MODELS) > $(ECO_FAULT_DIR)/files.f
	@$(call simulate_rtl,$(ECO_FAULT_DIR)/files.f,tb_ancud_ldpc,$(ECO_FAULT_DIR)/deadline.log,+test=deadline +period_ns=1.0); \
	    code=$$?; log=$(ECO_FAULT_DIR)/deadline.log; \
	    cases=$$(grep -c 'BENCH FAIL.*: the probe codeword' $$log); \
	    grep 'BENCH FAIL.*: the probe codeword' $$log | sed 's/.*ns): /  /'; \
	    if grep -qx 'BENCH PASS' $$log; then \
	        echo "FAIL: the bench of release 1.3 passed on release 1.2's RTL"; exit 1; \
	    elif [ $$code -eq 124 ] || [ $$cases -eq 0 ]; then \
	        tail -5 $$log; echo "FAIL: the run ended without failing a case of the new rule (exit $$code)"; exit 1; \
	    fi; \
	    echo "PASS: the bench of release 1.3 fails $$cases cases on release 1.2's RTL"

# MUTANTS
# Each patch in eco/mutants changes one term of the ECO in a copy of the patched RTL. A mutant is caught
# when a run of the bench or of the four-state reset test fails or hangs, the deadline run first. The
# two mutants that change only the reset of strobe_previous need the reset test, because the strobe
# port register is 0 at F as well, so that value never reaches a port. Without a mutant every run used
# must pass, and a mutant that no run catches fails the target.
ECO_MUTANTS := $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_DIR := $(ECO_BUILD)/mutants

# $(call eco_lists,DIR) writes the file lists of the bench and of the reset test for the RTL in DIR/rtl.
eco_lists = printf '%s\n' $(ECO_SRC)/tb/tb_ancud_ldpc.sv $(subst $(ECO_SRC)/rtl/,$(1)/rtl/,$(ECO_RTL_FILES)) \
    $(ECO_MODELS) > $(1)/bench.f; printf '%s\n' $(subst $(ECO_SRC)/rtl/,$(1)/rtl/,$(ECO_RTL_FILES)) $(ECO_MODELS) \
    $(ECO_SRC)/tb/tb_reset_4state.sv > $(1)/reset.f

# $(call eco_run,DIR) makes the run in the shell variable run (test=NAME of the bench, or reset=NAME) on
# DIR's lists and sets verdict to pass, fail, hang, or error when the run ended without a verdict.
eco_run = case $$run in \
        test=*) $(call simulate_rtl,$(1)/bench.f,tb_ancud_ldpc,$(1)/$$run.log,+$$run +period_ns=1.0); code=$$?; \
            failed='^BENCH FAIL'; passed='BENCH PASS';; \
        *) $(call simulate_rtl,$(1)/reset.f,tb_reset_4state,$(1)/$$run.log,+test=$${run/reset=/}); code=$$?; \
            failed='RESET FAIL'; passed='RESET PASS';; \
    esac; \
    last=$$(grep -v '^ *Time:' $(1)/$$run.log | tail -1); \
    if [ $$code -eq 124 ]; then verdict=hang; \
    elif [ $$code -eq 0 ] && [ "$$last" = "$$passed" ]; then verdict=pass; \
    elif grep -q "$$failed" $(1)/$$run.log; then verdict=fail; \
    else verdict=error; fi

ECO_MUTANT_RUNS = test=deadline $(addprefix reset=,$(RESET_TESTS)) $(addprefix test=,$(filter-out deadline,$(ECO_BENCH_TESTS)))

$(ECO_MUTANT_DIR)/pass: $(ECO_SRC)/applied $(ECO_MUTANTS) designs/ancud_ldpc_eco.json mk/eco_rtl.mk tools/verification.mk
	@test -n "$(ECO_MUTANTS)" || { echo "no mutant in eco/mutants"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/none
	cp -r $(ECO_SRC)/rtl $(@D)/none/
	@$(call eco_lists,$(@D)/none)
	@for run in test=deadline $(addprefix reset=,$(RESET_TESTS)); do \
	    $(call eco_run,$(@D)/none); \
	    echo "no mutant, $$run: $$verdict"; [ $$verdict = pass ] || exit 1; \
	done
	@status=0; for mutant in $(ECO_MUTANTS); do \
	    name=$$(basename $$mutant .patch); dir=$(@D)/$$name; mkdir -p $$dir; cp -r $(ECO_SRC)/rtl $$dir/; \
	    patch -p1 -d $$dir --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(abspath .)/$$mutant > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "$$name: does not apply"; exit 1; }; \
	    $(call eco_lists,$$dir); \
	    caught=""; \
	    for run in $(ECO_MUTANT_RUNS); do \
	        $(call eco_run,$$dir); \
	        case $$verdict in \
	            fail|hang) caught=$$run; break;; \
	            error) tail -5 $$dir/$$run.log; echo "$$name, $$run: no verdict"; exit 1;; \
	        esac; \
	    done; \
	    if [ -n "$$caught" ]; then \
	        echo "$$name: caught by $$caught ($$verdict): $$(grep -m1 -E 'BENCH FAIL|ERROR' $$dir/$$caught.log | cut -c1-150)"; \
	    else \
	        echo "$$name: SURVIVED every run"; status=1; \
	    fi; \
	done; exit $$status
	touch $@

eco-mutants: $(ECO_MUTANT_DIR)/pass

# FOUR-STATE RESET
# The reset runs of mk/verification.mk on the patched RTL and benches. The patched reset test holds the
# deadline strobe high across every reset and checks the engines' control inputs and the budget's
# strobe registers as well.
ECO_RESET_DIR := $(ECO_BUILD)/reset

$(ECO_RESET_DIR)/pass: $(ECO_SRC)/applied designs/ancud_ldpc_eco.json mk/eco_rtl.mk tools/verification.mk
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) $(ECO_MODELS) $(ECO_SRC)/tb/tb_reset_4state.sv > $(@D)/files.f
	@status=0; for test in engine $(RESET_TESTS); do \
	    if [ $$test = engine ]; then top=tb_reset_4state_engine; else top=tb_reset_4state; fi; \
	    $(call simulate_rtl,$(@D)/files.f,$$top,$(@D)/$$test.log,+test=$$test); code=$$?; \
	    last=$$(grep -v '^ *Time:' $(@D)/$$test.log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    grep '^FIGURE' $(@D)/$$test.log | tr '\n' ' '; echo; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status
	touch $@

eco-reset-4state: $(ECO_RESET_DIR)/pass

# The top's tests on a top netlist, with the engine as RTL and the kit's cell models. The budget's
# registers have no RTL names there, so the ports and the engines' control inputs are checked.
ECO_TOP_NETLIST ?= $(ECO_TOP_LAYOUT)/final.v
ECO_ENGINE_RTL = $(filter $(addprefix $(ECO_SRC)/,$(ENGINE_RTL)),$(ECO_RTL_FILES))
ECO_NETLIST_RESET_DIR := $(ECO_BUILD)/reset_netlist

eco-reset-4state-netlist: $(ECO_SRC)/applied
	@test -s $(ECO_TOP_NETLIST) || { echo "no top netlist $(ECO_TOP_NETLIST)"; exit 1; }
	rm -rf $(ECO_NETLIST_RESET_DIR) && mkdir -p $(ECO_NETLIST_RESET_DIR)
	cp $(ECO_TOP_NETLIST) $(ECO_NETLIST_RESET_DIR)/top.v
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $(ECO_NETLIST_RESET_DIR)/cells \
	    --skip ICGx1_ASAP7_75t_L $(ECO_NETLIST_RESET_DIR)/top.v
	printf '%s\n' $(ECO_NETLIST_RESET_DIR)/top.v $(ECO_ENGINE_RTL) $(ECO_NETLIST_RESET_DIR)/cells/*.v $(ECO_MODELS) \
	    $(ECO_SRC)/tb/tb_reset_4state.sv > $(ECO_NETLIST_RESET_DIR)/files.f
	@echo "netlist $(ECO_TOP_NETLIST), sha256 $$(sha256sum < $(ECO_NETLIST_RESET_DIR)/top.v | cut -c1-16)"
	@status=0; for test in $(RESET_TESTS); do \
	    log=$(ECO_NETLIST_RESET_DIR)/$$test.log; \
	    $(call simulate_netlist,$(ECO_NETLIST_RESET_DIR)/files.f,tb_reset_4state,$(ECO_NETLIST_RESET_DIR)/$$test.log,+test=$$test,RESET_NETLIST); code=$$?; \
	    last=$$(grep -v '^ *Time:' $$log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    grep '^FIGURE' $$log | tr '\n' ' '; echo; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status
