.PHONY: ci ci-bench-engine ci-bench-top ci-mutants-engine ci-mutants-top ci-early-engine ci-early-top

# SIGN-OFF PARTS
# Each sign-off run gets its core count and its own output folder, since without -j every run takes all
# the machine's cores and runs going side by side must not empty each other's folders.
ci-bench-engine:
	signoff run signoff/ldpc_engine.toml --only lock,design,bench --out build/signoff/ldpc_engine -j 4

ci-bench-top:
	signoff run signoff/ancud_ldpc.toml --only lock,design,bench --out build/signoff/ancud_ldpc -j 4

ci-mutants-engine:
	signoff run signoff/ldpc_engine.toml --only mutants --out build/signoff/ldpc_engine.mutants -j 4

ci-mutants-top:
	signoff run signoff/ancud_ldpc.toml --only mutants --out build/signoff/ancud_ldpc.mutants -j $(CI_TOP_MUTANT_JOBS)

ci-early-engine: build/pd/engine/9_spares.odb
	signoff run signoff/ldpc_engine.toml --early build/pd/engine/9_spares.def --out build/signoff/ldpc_engine.early -j 4

ci-early-top: build/synth/ancud_ldpc/synth.v
	signoff run signoff/ancud_ldpc.toml --early build/synth/ancud_ldpc/synth.v --out build/signoff/ancud_ldpc.early -j 4

# LANES
# The lanes run side by side and the parts of a lane one after another. A part still runs after a failure
# in its lane, unless it needs a failed part (the names after the colon); it then counts as failed. The
# top is placed on the engine's early views from its placed layout, so that integration does not wait for
# the engine's routing, and the spare checks and the scan flush run on both placed netlists with their
# spares.
# The lanes hold about 15 threads together: four each, eight in the layout stages, and the top's mutants
# one or two while they are drawn (two netlist steps of about 16 GB each) and eight once they run. A lane
# is stopped after 90 minutes, so that a hung part fails ci well inside the time that CI allows. The
# parts of the mended top of release 1.4.1 (its sources, bench, the bench on release 1.3's RTL, the
# mutants of the mend and of release 1.3's terms, and the four-state reset runs) end the layout lane,
# with the bench of release 1.3 on release 1.2's RTL. The derivative's parts and the grade's need no
# layout and follow the grant check, which is the shortest lane without them.
CI_TOP_MUTANT_JOBS := 8
CI_MAKE_VARS := ENGINE_VIEW_DIR=build/pd/engine/placed PD_THREADS=8
CI_LANE_LIMIT := 90m
CI_DIR := build/ci

CI_LANES := mutants-top mutants-engine grants coverage layout
CI_LANE_mutants-top := ci-mutants-top
CI_LANE_mutants-engine := ci-mutants-engine ci-bench-engine bench-4state test-model
CI_LANE_grants := bench-grants derivative-sources derivative-sources-fault derivative-bench:derivative-sources \
    derivative-bench-fault:derivative-sources derivative-range-proof:derivative-sources \
    derivative-range-proof-fault:derivative-sources derivative-reset-4state:derivative-sources \
    derivative-reset-4state-fault:derivative-reset-4state grade-sources grade-sources-fault grade-period-fault \
    grade-bench:grade-sources grade-bench-fault:grade-bench grade-bench9:grade-sources grade-bench9-fault:grade-bench9
CI_LANE_coverage := coverage ci-bench-top
CI_LANE_layout := synth equiv:synth place-engine:synth equiv-placed:place-engine gate:place-engine \
    check-floorplan:place-engine ci-early-engine:place-engine ci-early-top:synth place-top:place-engine \
    gate-top:place-top check-floorplan-top:place-top vt-share:place-top spare-reach-placed:place-top \
    spare-cells-placed:place-top spare-reach-fault:place-engine spare-cells-fault:place-engine \
    vt-share-fault:place-engine check-floorplan-fault:place-engine scan-flush:place-top \
    scan-flush-fault:scan-flush reset-4state reset-4state-fault:reset-4state eco-sources eco-bench-fault:eco-sources \
    fix-sources fix-sources-fault fix-bench:fix-sources fix-bench-fault:fix-sources,eco-sources \
    fix-cfg-after-core-reset:fix-sources fix-mutants:fix-sources fix-reset-4state:fix-sources

ci-lane-%:
	@failed=""; for entry in $(CI_LANE_$*); do \
	    part=$${entry%%:*}; needs=""; \
	    case $$entry in *:*) needs=$$(echo $${entry#*:} | tr , ' ');; esac; \
	    blocked=""; \
	    for need in $$needs; do case " $$failed " in *" $$need "*) blocked="$$blocked $$need";; esac; done; \
	    if [ -n "$$blocked" ]; then \
	        echo "- not run, needs$$blocked" > $(CI_DIR)/$$part.result; failed="$$failed $$part"; \
	        echo "$$part: not run, needs$$blocked"; continue; \
	    fi; \
	    echo "$$part: started"; begin=$$(date +%s); \
	    $(MAKE) --no-print-directory -j1 $(CI_MAKE_VARS) $$part > $(CI_DIR)/$$part.log 2>&1; code=$$?; \
	    seconds=$$(( $$(date +%s) - begin )); \
	    if [ $$code -eq 0 ]; then result=pass; else result="FAIL (exit $$code)"; failed="$$failed $$part"; fi; \
	    echo "$$seconds $$result" > $(CI_DIR)/$$part.result; \
	    echo "$$part: $$result, $$seconds s"; \
	done

# CONTINUOUS INTEGRATION
# Every part of every lane must pass. A part cut off by the lane's time limit, or never started, has no
# result and fails ci as well.
CI_PARTS := $(foreach lane,$(CI_LANES),$(foreach entry,$(CI_LANE_$(lane)),$(lane)/$(firstword $(subst :, ,$(entry)))))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); lanes=""; \
	trap 'kill $$lanes 2>/dev/null; exit 1' INT TERM; \
	for lane in $(CI_LANES); do \
	    timeout --kill-after=60 $(CI_LANE_LIMIT) $(MAKE) --no-print-directory ci-lane-$$lane & lanes="$$lanes $$!"; \
	done; \
	wait; \
	passed=0; failed=0; \
	echo "=== ci parts"; \
	printf '%-16s %-22s %8s  %s\n' lane part seconds result; \
	for entry in $(CI_PARTS); do \
	    lane=$${entry%%/*}; part=$${entry#*/}; file=$(CI_DIR)/$$part.result; \
	    if [ -f $$file ]; then read -r seconds result < $$file; \
	    elif [ -f $(CI_DIR)/$$part.log ]; then seconds=-; result="FAIL (cut off)"; \
	    else seconds=-; result="FAIL (not run)"; fi; \
	    printf '%-16s %-22s %8s  %s\n' $$lane $$part $$seconds "$$result"; \
	    if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	for entry in $(CI_PARTS); do \
	    part=$${entry#*/}; \
	    if [ -f $(CI_DIR)/$$part.log ] && ! grep -qx '[0-9]* pass' $(CI_DIR)/$$part.result 2>/dev/null; then \
	        echo "=== $$part, last lines of $(CI_DIR)/$$part.log"; tail -20 $(CI_DIR)/$$part.log; \
	    fi; \
	done; \
	echo "ci wall time $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
