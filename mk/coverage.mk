.PHONY: coverage bench-grants

# COVERAGE
# Lines and branches over every bench run, as sign-off measures them, at each level.
coverage:
	signoff run signoff/ldpc_engine.toml --only coverage --out build/signoff/cov_engine -j 4
	signoff run signoff/ancud_ldpc.toml --only coverage --out build/signoff/cov_top -j 4

# ENGINE GRANTS
# Every bench run again, with a checker bound into each engine that allows exactly one ctl_grant for
# each codeword the engine reports done. Sign-off's bench may not reach inside the design, so this
# check runs beside it. A run passes on exit 0 with BENCH PASS, no failure or simulator error, and
# grants counted by the checker.
GRANTS_DIR := build/grants
GRANTS_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('designs/ancud_ldpc.json'))['bench']['plusargs']))")
GRANTS_FILES := tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_L.sv \
                $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ancud_ldpc.json'))['files']))") \
                tb/tb_ancud_ldpc.sv tb/engine_grants.sv

bench-grants:
	rm -rf $(GRANTS_DIR) && mkdir -p $(GRANTS_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --top-module tb_ancud_ldpc \
	    --Mdir $(GRANTS_DIR)/obj -o bench $(GRANTS_FILES) > $(GRANTS_DIR)/build.log 2>&1 \
	    || { tail -30 $(GRANTS_DIR)/build.log; exit 1; }
	@status=0; for test in $(GRANTS_TESTS); do \
	    log=$(GRANTS_DIR)/$$test.log; \
	    timeout 300 $(GRANTS_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=1.0 > $$log 2>&1; code=$$?; \
	    grants=$$(awk '$$1 == "GRANTS" { total += $$3 } END { print total + 0 }' $$log); \
	    if [ $$code -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE 'BENCH FAIL|%Error' $$log && [ $$grants -gt 0 ]; then \
	        echo "$$test: pass, $$grants grants"; \
	    else \
	        echo "$$test: FAIL (exit $$code, $$grants grants), see $$log"; status=1; \
	    fi; \
	done; exit $$status
