.PHONY: fix-bench-fault fix-mutants fix-reset-4state fix-cfg-after-core-reset

# BENCH BEFORE THE MEND
# The bench of release 1.4.1 on release 1.3's RTL must fail the cases of both faults: drop_runs on the
# runs of beats after an invalid codeword, cfg_reset_limit on the rounds whose PPDU-start codeword,
# taken between E4 and F of a register-port reset, decodes at the reset value of ITER_MAX.
FIX_FAULT_DIR := $(FIX_BUILD)/bench_fault

fix-bench-fault: $(FIX_SRC)/applied $(ECO_SRC)/applied
	rm -rf $(FIX_FAULT_DIR) && mkdir -p $(FIX_FAULT_DIR)
	printf '%s\n' $(FIX_SRC)/tb/tb_ancud_ldpc.sv $(ECO_RTL_FILES) $(FIX_MODELS) > $(FIX_FAULT_DIR)/files.f
	@status=0; for test in drop_runs cfg_reset_limit; do \
	    case $$test in \
	        drop_runs) pattern='^BENCH FAIL.*drop case';; \
	        cfg_reset_limit) pattern='^BENCH FAIL.*between E4 and F: the codeword decoded at limit';; \
	    esac; \
	    log=$(FIX_FAULT_DIR)/$$test.log; \
	    $(call simulate_rtl,$(FIX_FAULT_DIR)/files.f,tb_ancud_ldpc,$(FIX_FAULT_DIR)/$$test.log,+test=$$test +period_ns=1.0); \
	    code=$$?; cases=$$(grep -c "$$pattern" $$log); last=$$(grep -v '^ *Time:' $$log | tail -1); \
	    grep "$$pattern" $$log | sed 's/.*ns): /  /'; \
	    if grep -qx 'BENCH PASS' $$log; then \
	        echo "FAIL: $$test passed on release 1.3's RTL"; status=1; \
	    elif [ $$code -eq 124 ] || [ $$cases -eq 0 ] || ! echo "$$last" | grep -q '^BENCH FAIL'; then \
	        tail -5 $$log; echo "FAIL: $$test ended without failing a case of the mend (exit $$code)"; status=1; \
	    else \
	        echo "PASS: $$test fails $$cases cases on release 1.3's RTL"; \
	    fi; \
	done; exit $$status

# MUTANTS
# Each patch in fix/mutants takes back one term of the mend in a copy of the patched RTL, or makes a
# change that sign-off's mutant run of the top left alive (strobe_without_reset, its survivor 6 in the
# release 1.4.1 run). The strobe mutants of eco/mutants run as well, since fix/ leaves top_budget as
# release 1.3 has it. A
# mutant is caught when a run of the bench or of the four-state reset test fails or hangs, the new
# cases first. Without a mutant every run must pass, and a mutant that no run catches fails the target.
#
# Not kept, because no run can tell them from the mend:
# - stray_counted <= code_bad at a first beat, as before the mend. While in_word or in_bad is set the
#   flag is never read, and both fall at the 24th beat, which also clears the flag.
# - access_req cleared by a register-port reset alone. The core sees the change only after
#   cfg_rst_in_core_n has fallen, so it answers with the error response that no access reads, and the
#   toggles agree again before F.
# - snapshot loaded with CONFIG_DEFAULT by a register-port reset alone. The core takes the copy only
#   when the toggle changes, which a reset alone no longer does, and a transfer toggled just before the
#   pin falls is taken within a few core cycles, long before the reset acts at E4.
FIX_MUTANTS := $(sort $(wildcard fix/mutants/*.patch)) $(sort $(wildcard eco/mutants/*.patch))
FIX_MUTANT_DIR := $(FIX_BUILD)/mutants

# Runs of the design's bench as words: "+test=regs +drop_runs" becomes test=regs,drop_runs.
FIX_BENCH_RUNS = $(shell $(PYTHON) -c "import json; print(' '.join(a.lstrip('+').replace(' +', ',') for a in json.load(open('designs/ancud_ldpc_fix.json'))['bench']['plusargs']))")
FIX_MUTANT_RUNS = test=drop_runs test=cfg_reset_limit test=cfg_after_core_reset test=deadline $(addprefix reset=,$(RESET_TESTS)) \
    $(filter-out test=deadline,$(FIX_BENCH_RUNS))

# $(call fix_lists,DIR) writes the file lists of the bench and of the reset test for the RTL in DIR/rtl.
fix_lists = printf '%s\n' $(FIX_SRC)/tb/tb_ancud_ldpc.sv $(subst $(FIX_SRC)/rtl/,$(1)/rtl/,$(FIX_RTL_FILES)) \
    $(FIX_MODELS) > $(1)/bench.f; printf '%s\n' $(subst $(FIX_SRC)/rtl/,$(1)/rtl/,$(FIX_RTL_FILES)) $(FIX_MODELS) \
    $(FIX_SRC)/tb/tb_reset_4state.sv > $(1)/reset.f

# $(call fix_run,DIR) makes the run in the shell variable run on DIR's lists and sets verdict to pass,
# fail, hang, or error when the run ended without a verdict.
fix_run = case $$run in \
        test=*) plusargs="+$${run//,/ +}"; \
            $(call simulate_rtl,$(1)/bench.f,tb_ancud_ldpc,$(1)/$$run.log,$$plusargs +period_ns=1.0); code=$$?; \
            failed='^BENCH FAIL'; passed='BENCH PASS';; \
        *) $(call simulate_rtl,$(1)/reset.f,tb_reset_4state,$(1)/$$run.log,+test=$${run/reset=/}); code=$$?; \
            failed='RESET FAIL'; passed='RESET PASS';; \
    esac; \
    last=$$(grep -v '^ *Time:' $(1)/$$run.log | tail -1); \
    if [ $$code -eq 124 ]; then verdict=hang; \
    elif [ $$code -eq 0 ] && [ "$$last" = "$$passed" ]; then verdict=pass; \
    elif grep -q "$$failed" $(1)/$$run.log; then verdict=fail; \
    else verdict=error; fi

$(FIX_MUTANT_DIR)/pass: $(FIX_SRC)/applied $(FIX_MUTANTS) designs/ancud_ldpc_fix.json mk/fix_checks.mk tools/verification.mk
	@test -n "$(wildcard fix/mutants/*.patch)" || { echo "no mutant in fix/mutants"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)/none
	cp -r $(FIX_SRC)/rtl $(@D)/none/
	@$(call fix_lists,$(@D)/none)
	@for run in $(FIX_MUTANT_RUNS); do \
	    $(call fix_run,$(@D)/none); \
	    echo "no mutant, $$run: $$verdict"; [ $$verdict = pass ] || exit 1; \
	done
	@status=0; for mutant in $(FIX_MUTANTS); do \
	    name=$$(basename $$mutant .patch); dir=$(@D)/$$name; mkdir -p $$dir; cp -r $(FIX_SRC)/rtl $$dir/; \
	    patch -p1 -d $$dir --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(abspath .)/$$mutant > $$dir/patch.log 2>&1 || { cat $$dir/patch.log; echo "$$name: does not apply"; exit 1; }; \
	    $(call fix_lists,$$dir); \
	    caught=""; \
	    for run in $(FIX_MUTANT_RUNS); do \
	        $(call fix_run,$$dir); \
	        case $$verdict in \
	            fail|hang) caught=$$run; break;; \
	            error) tail -5 $$dir/$$run.log; echo "$$name, $$run: no verdict"; exit 1;; \
	        esac; \
	    done; \
	    if [ -n "$$caught" ]; then \
	        echo "$$name: caught by $$caught ($$verdict): $$(grep -m1 -E 'BENCH FAIL|RESET FAIL|ERROR' $$dir/$$caught.log | cut -c1-150)"; \
	    else \
	        echo "$$name: SURVIVED every run"; status=1; \
	    fi; \
	done; exit $$status
	touch $@

fix-mutants: $(FIX_MUTANT_DIR)/pass

# FOUR-STATE RESET
# The reset runs of mk/verification.mk on the RTL and benches of release 1.4.1.
FIX_RESET_DIR := $(FIX_BUILD)/reset

$(FIX_RESET_DIR)/pass: $(FIX_SRC)/applied designs/ancud_ldpc_fix.json mk/fix_checks.mk tools/verification.mk
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(FIX_RTL_FILES) $(FIX_MODELS) $(FIX_SRC)/tb/tb_reset_4state.sv > $(@D)/files.f
	@status=0; for test in engine $(RESET_TESTS); do \
	    if [ $$test = engine ]; then top=tb_reset_4state_engine; else top=tb_reset_4state; fi; \
	    $(call simulate_rtl,$(@D)/files.f,$$top,$(@D)/$$test.log,+test=$$test); code=$$?; \
	    last=$$(grep -v '^ *Time:' $(@D)/$$test.log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    grep '^FIGURE' $(@D)/$$test.log | tr '\n' ' '; echo; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status
	touch $@

fix-reset-4state: $(FIX_RESET_DIR)/pass

# REGISTER-PORT RESET AS A CORE RESET ENDS
# A register-port reset whose pin falls 0 to 16 ns after the core pin rises, and at 40 ns, with one
# and with two writes of ITER before it. Where the port's E1 comes before the core's F, the limit of a
# later codeword without PPDU start must be the reset value 8. The clk_cfg side sees the core in reset
# for two edges after the core's F, so both resets clear the toggle there while the core runs. The
# design's bench runs hold only the cases at 14 ns (cfg_reset_limit), since sign-off takes at most
# twelve runs within its time.
FIX_OVERLAP_DIR := $(FIX_BUILD)/overlap

fix-cfg-after-core-reset: $(FIX_SRC)/applied
	rm -rf $(FIX_OVERLAP_DIR) && mkdir -p $(FIX_OVERLAP_DIR)
	printf '%s\n' $(FIX_SRC)/tb/tb_ancud_ldpc.sv $(FIX_RTL_FILES) $(FIX_MODELS) > $(FIX_OVERLAP_DIR)/files.f
	@$(call simulate_rtl,$(FIX_OVERLAP_DIR)/files.f,tb_ancud_ldpc,$(FIX_OVERLAP_DIR)/run.log,+test=cfg_after_core_reset +period_ns=1.0); \
	    code=$$?; log=$(FIX_OVERLAP_DIR)/run.log; last=$$(grep -v '^ *Time:' $$log | tail -1); \
	    grep -E '^INFO.*after a core reset|^BENCH FAIL.*ns\): ' $$log | sed 's/^INFO \[[a-z_]*\] /  /; s/.*ns): /  FAIL /'; \
	    echo "$$last (exit $$code)"; [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]
