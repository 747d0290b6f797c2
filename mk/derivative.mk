.PHONY: derivative-sources derivative-sources-fault derivative-bench derivative-bench-fault derivative-range-proof \
    derivative-range-proof-fault derivative-reset-4state derivative-reset-4state-fault derivative-reset-4state-netlist \
    derivative-reset-4state-netlist-fault scan-flush-derivative scan-flush-derivative-fault

# DERIVATIVE SOURCES
# The six-engine derivative (ancud_ldpc6) is the eight-engine top's function at six engines: the frozen RTL
# and benches with the patches of eco/, fix/ and then those of derivative/ applied to a copy in
# build/derivative/src. A patch must apply exactly, and derivative/ may hold no patch that the list leaves out.
DERIVATIVE_BUILD := build/derivative
DERIVATIVE_SRC := $(DERIVATIVE_BUILD)/src
DERIVATIVE_PATCH_DIR := derivative
DERIVATIVE_PATCHES := derivative/engines6.patch

$(DERIVATIVE_BUILD)/src.key: $(ECO_PATCHES) $(FIX_PATCHES) $(sort $(DERIVATIVE_PATCHES) $(wildcard $(DERIVATIVE_PATCH_DIR)/*.patch)) $(ECO_FROZEN) FORCE
	$(content_key)

$(DERIVATIVE_SRC)/applied: $(DERIVATIVE_BUILD)/src.key
	@test "$(sort $(wildcard $(DERIVATIVE_PATCH_DIR)/*.patch))" = "$(sort $(DERIVATIVE_PATCHES))" \
	    || { echo "$(DERIVATIVE_PATCH_DIR)/ holds $(sort $(wildcard $(DERIVATIVE_PATCH_DIR)/*.patch)), DERIVATIVE_PATCHES $(sort $(DERIVATIVE_PATCHES))"; exit 1; }
	rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl tb $(DERIVATIVE_SRC)/
	@for patch in $(ECO_PATCHES) $(FIX_PATCHES) $(DERIVATIVE_PATCHES); do \
	    patch -p1 -d $(DERIVATIVE_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(abspath .)/$$patch > $(DERIVATIVE_BUILD)/patch.log 2>&1; code=$$?; \
	    cat $(DERIVATIVE_BUILD)/patch.log; \
	    if [ $$code -ne 0 ] || grep -qiE 'offset|fuzz|reject|malformed' $(DERIVATIVE_BUILD)/patch.log; then \
	        echo "$$patch does not apply exactly"; exit 1; \
	    fi; \
	done
	printf '%s\n' $(ECO_PATCHES) $(FIX_PATCHES) $(DERIVATIVE_PATCHES) > $@

derivative-sources: $(DERIVATIVE_SRC)/applied

# BAD PATCH LISTS
# The sources rule runs in scratch folders on a list that leaves out engines6.patch and on a copy of it
# whose hunks start three lines early. It must refuse both, the second for applying at an offset.
DERIVATIVE_SOURCE_FAULTS := $(DERIVATIVE_BUILD)/source_faults

derivative-sources-fault:
	rm -rf $(DERIVATIVE_SOURCE_FAULTS) && mkdir -p $(DERIVATIVE_SOURCE_FAULTS)/offset/patches
	perl -pe 's/^@@ -(\d+),(\d+) \+(\d+),(\d+) @@/sprintf("@@ -%d,%d +%d,%d @@", $$1 > 4 ? $$1 - 3 : $$1, $$2, $$3 > 4 ? $$3 - 3 : $$3, $$4)/e' \
	    derivative/engines6.patch > $(DERIVATIVE_SOURCE_FAULTS)/offset/patches/engines6.patch
	! cmp -s derivative/engines6.patch $(DERIVATIVE_SOURCE_FAULTS)/offset/patches/engines6.patch
	@for fault in list offset; do \
	    case $$fault in \
	        list) vars="DERIVATIVE_PATCHES="; expect="derivative/ holds derivative/engines6.patch, DERIVATIVE_PATCHES";; \
	        offset) vars="DERIVATIVE_PATCH_DIR=$(DERIVATIVE_SOURCE_FAULTS)/offset/patches \
	            DERIVATIVE_PATCHES=$(DERIVATIVE_SOURCE_FAULTS)/offset/patches/engines6.patch"; \
	            expect="engines6.patch does not apply exactly";; \
	    esac; \
	    log=$(DERIVATIVE_SOURCE_FAULTS)/$$fault.log; \
	    if $(MAKE) --no-print-directory DERIVATIVE_BUILD=$(DERIVATIVE_SOURCE_FAULTS)/$$fault $$vars derivative-sources \
	        > $$log 2>&1; then echo "FAIL: the sources rule took the bad $$fault"; exit 1; fi; \
	    grep -qF "$$expect" $$log || { tail -5 $$log; echo "FAIL: $$fault refused, but not with '$$expect'"; exit 1; }; \
	    echo "$$fault: $$(grep -m1 -F "$$expect" $$log)"; \
	done

# File lists of the derivative's RTL and models.
DERIVATIVE_RTL_FILES = $(call design_files,designs/ancud_ldpc6.json)
DERIVATIVE_MODELS := $(addprefix $(DERIVATIVE_SRC)/,$(OWN_MODELS))
DERIVATIVE_TOP_RTL_FILE := $(DERIVATIVE_SRC)/rtl/ancud_ldpc.sv

# BENCH
# Sign-off's bench on the derivative. Its figures must give the engine count of the derivative's RTL
# and meet the uplink goal of its configuration.
DERIVATIVE_BENCH := $(DERIVATIVE_BUILD)/signoff_bench

define DERIVATIVE_BENCH_CHECK
import json, pathlib, re, sys, tomllib
source, rtl = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]).read_text()
engines = int(re.search(r"^\s*parameter int ENGINES = (\d+)$$", rtl, re.M).group(1))
goals = tomllib.loads(pathlib.Path("signoff/ancud_ldpc6.toml").read_text())["goal"]
goal = [entry["min"] for entry in goals if entry["figure"] == "bench_r56_codewords_per_second"][0]
if source.suffix == ".json":
    figures = json.loads(source.read_text())["figures"]
    names = ("bench_engines", "bench_r56_codewords_per_second")
else:
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$$", source.read_text(), re.M)}
    names = ("engines", "r56_codewords_per_second")
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"FAIL: {source} gives no {', '.join(missing)}")
found, rate = int(figures[names[0]]), figures[names[1]]
print(f"{source}: {found} engines (the derivative has {engines}), {rate:.4e} codewords/s at rate 5/6 (goal {goal:.4e})")
if found != engines or rate < goal:
    sys.exit("FAIL: the bench did not run the derivative at its goal")
print("PASS: the bench ran the derivative's engines at its goal")
endef
export DERIVATIVE_BENCH_CHECK

derivative-bench: $(DERIVATIVE_SRC)/applied
	$(HEAVY_LOCK) signoff run signoff/ancud_ldpc6.toml --only lock,design,bench --out $(DERIVATIVE_BENCH) -j 4
	$(PYTHON) -c "$$DERIVATIVE_BENCH_CHECK" $(DERIVATIVE_BENCH)/report.json $(DERIVATIVE_TOP_RTL_FILE)

# The bench's r56 case in the simulator on a copy of the derivative's RTL set back to eight engines must
# pass and then fail the figure check.
DERIVATIVE_BENCH_FAULT := $(DERIVATIVE_BUILD)/bench_fault

derivative-bench-fault: $(DERIVATIVE_SRC)/applied
	rm -rf $(DERIVATIVE_BENCH_FAULT) && mkdir -p $(DERIVATIVE_BENCH_FAULT)
	cp -r $(DERIVATIVE_SRC)/rtl $(DERIVATIVE_BENCH_FAULT)/
	sed -i 's/^\(  parameter int ENGINES = \)6$$/\18/' $(DERIVATIVE_BENCH_FAULT)/rtl/ancud_ldpc.sv
	grep -qx '  parameter int ENGINES = 8' $(DERIVATIVE_BENCH_FAULT)/rtl/ancud_ldpc.sv
	printf '%s\n' $(DERIVATIVE_SRC)/tb/tb_ancud_ldpc.sv $(subst $(DERIVATIVE_SRC)/rtl/,$(DERIVATIVE_BENCH_FAULT)/rtl/,$(DERIVATIVE_RTL_FILES)) \
	    $(DERIVATIVE_MODELS) > $(DERIVATIVE_BENCH_FAULT)/files.f
	@$(call simulate_rtl,$(DERIVATIVE_BENCH_FAULT)/files.f,tb_ancud_ldpc,$(DERIVATIVE_BENCH_FAULT)/r56.log,+test=r56 +period_ns=1.0); \
	    code=$$?; log=$(DERIVATIVE_BENCH_FAULT)/r56.log; \
	    if [ $$code -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
	        tail -5 $$log; echo "FAIL: the bench at eight engines ended without passing (exit $$code)"; exit 1; \
	    fi; \
	    if $(PYTHON) -c "$$DERIVATIVE_BENCH_CHECK" $$log $(DERIVATIVE_TOP_RTL_FILE); then \
	        echo "FAIL: the figure check passed the bench at eight engines"; exit 1; \
	    fi; \
	    echo "PASS: the figure check fails the bench at eight engines"

# DISPATCH INDEX RANGE
# Synthesis warns at six engines that the round robin's read of free_ahead and the read of credit at the
# chosen engine can pass the end of their six entries. A copy of the derivative's top_dispatch.sv with an
# assertion at each read, armed by the first reset, is proven by k-induction under any input sequence.
# The fault runs take the wrap-around term out of the round robin, and reset the choice to ENGINES, and
# must each fail at the assertion of their own read.
DERIVATIVE_PROOF := $(DERIVATIVE_BUILD)/range_proof
DERIVATIVE_PROOF_PATCH := derivative/proof/range.patch
DERIVATIVE_PROOF_FAULTS := no_wrap choice_reset
DERIVATIVE_PROOF_EXPECT_no_wrap := top_dispatch.sv:98
DERIVATIVE_PROOF_EXPECT_choice_reset := credit_read
DERIVATIVE_PROOF_INPUTS := $(DERIVATIVE_SRC)/applied $(DERIVATIVE_PROOF_PATCH) mk/derivative.mk

# $(call range_proof,DIR,FAULT) proves the copy in DIR with the fault's patch on top, if one is named,
# and leaves sby's exit code in DIR/status.
define range_proof
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp $(DERIVATIVE_SRC)/rtl/top_dispatch.sv $(1)/rtl/
	patch -s -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch < $(DERIVATIVE_PROOF_PATCH)
	$(if $(2),patch -s -p1 -d $(1) --batch --forward --fuzz=0 --no-backup-if-mismatch < derivative/proof/$(2).patch)
	engines=$$(sed -n 's/^  parameter int ENGINES = \([0-9]*\)$$/\1/p' $(DERIVATIVE_TOP_RTL_FILE)); \
	    test -n "$$engines" || { echo "no ENGINES in $(DERIVATIVE_TOP_RTL_FILE)"; exit 1; }; \
	    printf '%s\n' '[options]' 'mode prove' 'depth 8' '' '[engines]' 'smtbmc yices' '' '[script]' \
	        "read_slang -G ENGINES=$$engines --top top_dispatch top_dispatch.sv" 'prep -top top_dispatch' '' \
	        '[files]' rtl/top_dispatch.sv > $(1)/range.sby
	cd $(1) && timeout 600 sby -f -d work range.sby > sby.log 2>&1; echo $$? > status
	grep -E 'Assert failed|induction successful|DONE' $(1)/sby.log | sed 's/^SBY [0-9:]* //' | head -4
endef

$(DERIVATIVE_PROOF)/pass: $(DERIVATIVE_PROOF_INPUTS)
	$(call range_proof,$(@D)/proof,)
	@test "$$(cat $(@D)/proof/status)" = 0 || { echo "FAIL: the range proof did not pass (sby exit $$(cat $(@D)/proof/status))"; exit 1; }
	@echo "PASS: every read of free_ahead and credit is inside ENGINES from the first reset on"
	touch $@

derivative-range-proof: $(DERIVATIVE_PROOF)/pass

# sby gives 2 for a failed assertion, so an error or an undecided run fails the fault target.
$(DERIVATIVE_PROOF)/%/failed: $(DERIVATIVE_PROOF_INPUTS) derivative/proof/%.patch
	$(call range_proof,$(@D),$*)
	@status=$$(cat $(@D)/status); \
	    if [ "$$status" != 2 ]; then echo "FAIL: $* gave sby exit $$status, not a failed assertion (2)"; exit 1; fi; \
	    grep -q 'Assert failed in top_dispatch: .*$(DERIVATIVE_PROOF_EXPECT_$*)' $(@D)/sby.log \
	        || { echo "FAIL: $* failed, but not at $(DERIVATIVE_PROOF_EXPECT_$*)"; exit 1; }; \
	    echo "PASS: $* fails at $(DERIVATIVE_PROOF_EXPECT_$*)"
	touch $@

derivative-range-proof-fault: $(foreach fault,$(DERIVATIVE_PROOF_FAULTS),$(DERIVATIVE_PROOF)/$(fault)/failed)

# FOUR-STATE RESET
# The reset runs of release 1.3 on the derivative's RTL and benches.
DERIVATIVE_RESET := $(DERIVATIVE_BUILD)/reset

$(DERIVATIVE_RESET)/pass: $(DERIVATIVE_SRC)/applied designs/ancud_ldpc6.json mk/derivative.mk tools/verification.mk
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(DERIVATIVE_RTL_FILES) $(DERIVATIVE_MODELS) $(DERIVATIVE_SRC)/tb/tb_reset_4state.sv > $(@D)/files.f
	@status=0; for test in engine $(RESET_TESTS); do \
	    if [ $$test = engine ]; then top=tb_reset_4state_engine; else top=tb_reset_4state; fi; \
	    $(call simulate_rtl,$(@D)/files.f,$$top,$(@D)/$$test.log,+test=$$test); code=$$?; \
	    last=$$(grep -v '^ *Time:' $(@D)/$$test.log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    grep '^FIGURE' $(@D)/$$test.log | tr '\n' ' '; echo; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status
	touch $@

derivative-reset-4state: $(DERIVATIVE_RESET)/pass

# Each row of the table takes one reset term out of a copy of the derivative's RTL, the last engine
# column's among them; the run must fail with the row's message.
DERIVATIVE_RESET_FAULTS := tests/cases/derivative_reset_faults.tsv

$(DERIVATIVE_RESET)_fault/pass: $(DERIVATIVE_RESET)/pass $(DERIVATIVE_RESET_FAULTS) scripts/rtl_fault.py
	rm -rf $(@D) && mkdir -p $(@D)
	@for name in $$(tail -n +2 $(DERIVATIVE_RESET_FAULTS) | cut -f1); do \
	    IFS=$$'\t' read -r top test expect < <($(PYTHON) scripts/rtl_fault.py --table $(DERIVATIVE_RESET_FAULTS) \
	        --name $$name --out $(@D)/$$name $$(cat $(DERIVATIVE_RESET)/files.f)) || exit 1; \
	    if $(call simulate_rtl,$(@D)/$$name/files.f,$$top,$(@D)/$$name/sim.log,+test=$$test); then \
	        echo "$$name: the reset run passed a bad copy"; exit 1; fi; \
	    grep -q "RESET FAIL" $(@D)/$$name/sim.log || { echo "$$name: the run ended without a verdict"; exit 1; }; \
	    grep -qF "$$expect" $(@D)/$$name/sim.log || { echo "$$name: failed, but not with '$$expect'"; exit 1; }; \
	    echo "$$name: $$(grep -m1 -F "$$expect" $(@D)/$$name/sim.log | cut -c1-200)"; \
	done
	touch $@

derivative-reset-4state-fault: $(DERIVATIVE_RESET)_fault/pass

# ROUTED NETLISTS
# The derivative's routed top and the engine's netlist from its hand-off, both with the kit's cell models.
DERIVATIVE_TOP_NETLIST ?= build/pd6/top/final.v
DERIVATIVE_ENGINE_NETLIST ?= build/handoff/ldpc_engine/ldpc_engine.v
DERIVATIVE_NETLISTS = $(DERIVATIVE_TOP_NETLIST) $(DERIVATIVE_ENGINE_NETLIST)

# The netlists are only read here. A missing one fails, and their contents key the scan flush.
$(DERIVATIVE_BUILD)/netlists.key: FORCE
	@mkdir -p $(@D)
	@for netlist in $(DERIVATIVE_NETLISTS); do \
	    test -s $$netlist || { echo "FAIL: no netlist $$netlist"; exit 1; }; \
	    echo "netlist $$netlist, sha256 $$(sha256sum < $$netlist | cut -c1-16)"; \
	done
	@sha256sum $(DERIVATIVE_NETLISTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FOUR-STATE RESET ON THE NETLISTS
# The top's tests of the four-state reset on both netlists. The budget's strobe registers have no RTL
# names there, so the ports and the engines' control inputs are checked.
DERIVATIVE_RESET_NETLIST := $(DERIVATIVE_BUILD)/reset_netlist

# $(call derivative_reset_netlist,DIR,TOP_NETLIST)
define derivative_reset_netlist
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $(1)/cells --skip ICGx1_ASAP7_75t_L \
	    $(2) $(DERIVATIVE_ENGINE_NETLIST)
	printf '%s\n' $(2) $(DERIVATIVE_ENGINE_NETLIST) $(1)/cells/*.v $(DERIVATIVE_MODELS) \
	    $(DERIVATIVE_SRC)/tb/tb_reset_4state.sv > $(1)/files.f
endef

derivative-reset-4state-netlist: $(DERIVATIVE_SRC)/applied $(DERIVATIVE_BUILD)/netlists.key
	$(call derivative_reset_netlist,$(DERIVATIVE_RESET_NETLIST),$(DERIVATIVE_TOP_NETLIST))
	@status=0; for test in $(RESET_TESTS); do \
	    log=$(DERIVATIVE_RESET_NETLIST)/$$test.log; \
	    $(call simulate_netlist,$(DERIVATIVE_RESET_NETLIST)/files.f,tb_reset_4state,$$log,+test=$$test,RESET_NETLIST); code=$$?; \
	    last=$$(grep -v '^ *Time:' $$log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    grep '^FIGURE' $$log | tr '\n' ' '; echo; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status

# A copy of the top netlist whose pins on rst_core_n are tied high, so that the core logic never sees its
# reset, must fail the run with both resets.
DERIVATIVE_RESET_NETLIST_FAULT := $(DERIVATIVE_BUILD)/reset_netlist_fault

derivative-reset-4state-netlist-fault: $(DERIVATIVE_SRC)/applied $(DERIVATIVE_BUILD)/netlists.key
	mkdir -p $(dir $(DERIVATIVE_RESET_NETLIST_FAULT))
	sed "s/(rst_core_n)/(1'b1)/g" $(DERIVATIVE_TOP_NETLIST) > $(DERIVATIVE_RESET_NETLIST_FAULT).v
	@pins=$$(grep -c "(rst_core_n)" $(DERIVATIVE_TOP_NETLIST)); echo "rst_core_n tied high on $$pins lines"; test $$pins -gt 0
	$(call derivative_reset_netlist,$(DERIVATIVE_RESET_NETLIST_FAULT),$(DERIVATIVE_RESET_NETLIST_FAULT).v)
	@log=$(DERIVATIVE_RESET_NETLIST_FAULT)/both.log; \
	    if $(call simulate_netlist,$(DERIVATIVE_RESET_NETLIST_FAULT)/files.f,tb_reset_4state,$$log,+test=both,RESET_NETLIST); then \
	        echo "FAIL: the reset run passed a netlist without the core reset"; exit 1; fi; \
	    grep -q "RESET FAIL" $$log || { tail -5 $$log; echo "FAIL: the run ended without a verdict"; exit 1; }; \
	    grep -m2 -E "during the core reset|unknown" $$log | cut -c1-200; \
	    echo "PASS: the reset run fails the netlist without the core reset"

# SCAN FLUSH
# Every chain of the derivative's routed netlist is traced and shifted as for the eight-engine top. The
# chain table must then hold chain k of engine e as chain 4e + k for each of the derivative's engines,
# chains of the top's own flops after them and the rest tied, with only u_reset's flops off the chains.
DERIVATIVE_SCAN := $(DERIVATIVE_BUILD)/scan_flush

define DERIVATIVE_CHAIN_CHECK
import json, pathlib, re, sys
traced = json.loads(pathlib.Path(sys.argv[1]).read_text())
engines = int(re.search(r"^\s*parameter int ENGINES = (\d+)$$", pathlib.Path(sys.argv[2]).read_text(), re.M).group(1))
top, block = traced["ancud_ldpc6"], traced["ldpc_engine"]
per_engine = len(block["chains"])
chains = {int(index): chain for index, chain in top["chains"].items()}
errors = []
for engine in range(engines):
    for part in range(per_engine):
        index = engine * per_engine + part
        chain = chains.get(index, {})
        parts = [entry[:3] for entry in chain.get("parts", [])]
        if chain.get("kind") != "flops" or parts != [["block", f"g_engine[{engine}].u_engine", part]]:
            errors.append(f"chain {index} is not chain {part} of engine {engine} alone: {chain.get('kind')} {parts}")
own = [index for index, chain in chains.items() if index >= engines * per_engine and chain["kind"] == "flops"]
errors += [f"chain {index} holds more than the top's own flops" for index in own
           if any(entry[0] != "flops" for entry in chains[index]["parts"])]
if not own:
    errors.append("no chain of the top's own flops")
others = [index for index, chain in chains.items() if index >= engines * per_engine and chain["kind"] not in ("flops", "tied")]
errors += [f"chain {index} is {chains[index]['kind']}" for index in others]
errors += [f"flop {flop} is off the chains" for flop in top["other_flops"] if not flop.startswith("u_reset.")]
flushed = [chain for chain in chains.values() if chain["kind"] == "flops"]
print(f"{len(flushed)} chains flushed ({engines * per_engine} through {engines} engines, {len(own)} of the top's own flops), "
      f"{sum(chain['kind'] == 'tied' for chain in chains.values())} tied, longest {max(chain['length'] for chain in flushed)} flops, "
      f"{sum(chain['length'] for chain in flushed)} flops, {len(top['other_flops'])} off the chains in u_reset")
for error in errors:
    print(f"FAIL {error}")
sys.exit(1 if errors else 0)
endef
export DERIVATIVE_CHAIN_CHECK

DERIVATIVE_SCAN_INPUTS := $(DERIVATIVE_SRC)/applied scripts/scan_chains.py scripts/cell_models.py $(OWN_MODELS) \
    mk/derivative.mk tools/verification.mk

# $(call derivative_scan,DIR,TOP_NETLIST) writes the cell models and traces the chains, and leaves the
# trace's exit code in DIR/trace_status.
define derivative_scan
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $(1)/cells --skip ICGx1_ASAP7_75t_L \
	    $(2) $(DERIVATIVE_ENGINE_NETLIST)
	$(PYTHON) scripts/scan_chains.py --top ancud_ldpc6 --block-numbering --netlist $(2) --netlist $(DERIVATIVE_ENGINE_NETLIST) \
	    $$(printf -- '--models %s ' $(1)/cells/*.v $(OWN_MODELS)) --json $(1)/chains.json --header $(1)/chains.svh \
	    > $(1)/chains.txt; echo $$? > $(1)/trace_status; head -2 $(1)/chains.txt; grep '^FAIL' $(1)/chains.txt | head -5; true
endef

$(DERIVATIVE_SCAN)/pass: $(DERIVATIVE_SCAN_INPUTS) $(DERIVATIVE_BUILD)/netlists.key
	$(call derivative_scan,$(@D),$(DERIVATIVE_TOP_NETLIST))
	test "$$(cat $(@D)/trace_status)" = 0
	$(PYTHON) -c "$$DERIVATIVE_CHAIN_CHECK" $(@D)/chains.json $(DERIVATIVE_TOP_RTL_FILE)
	printf '%s\n' $(DERIVATIVE_SRC)/tb/tb_scan_flush.sv $(DERIVATIVE_NETLISTS) $(@D)/cells/*.v $(OWN_MODELS) > $(@D)/files.f
	start=$$(date +%s); $(call simulate_gates,$(@D)/files.f,$(@D),SCAN_TOP,$(@D)/sim.log); status=$$?; \
	    echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; tail -5 $(@D)/sim.log; \
	    test $$status -eq 0 && grep -qx "SCAN PASS" $(@D)/sim.log
	touch $@

scan-flush-derivative: $(DERIVATIVE_SCAN)/pass

# A copy of the top netlist with the SI pin of one of the top's own flops moved past the flop ahead of
# it must fail the trace, and the shift with the good chain table. A chain table without the last
# engine's last chain must fail the table check.
DERIVATIVE_SCAN_FAULT := $(DERIVATIVE_BUILD)/scan_flush_fault

$(DERIVATIVE_SCAN_FAULT)/pass: $(DERIVATIVE_SCAN)/pass scripts/netlist_fault.py
	rm -rf $(@D) && mkdir -p $(@D)
	$(PYTHON) scripts/netlist_fault.py --module ancud_ldpc6 --fault si $(DERIVATIVE_TOP_NETLIST) $(@D)/top_si.v | tee $(@D)/si.txt
	@if $(PYTHON) scripts/scan_chains.py --top ancud_ldpc6 --block-numbering --netlist $(@D)/top_si.v \
	    --netlist $(DERIVATIVE_ENGINE_NETLIST) $$(printf -- '--models %s ' $(DERIVATIVE_SCAN)/cells/*.v $(OWN_MODELS)) \
	    --json $(@D)/si.json --header $(@D)/si.svh >> $(@D)/si.txt; then \
	    echo "FAIL: the trace passed a broken chain"; exit 1; fi; \
	    grep -m1 '^FAIL' $(@D)/si.txt
	sed 's|^$(DERIVATIVE_TOP_NETLIST)$$|$(@D)/top_si.v|' $(DERIVATIVE_SCAN)/files.f > $(@D)/si.f
	@if $(call simulate_gates,$(@D)/si.f,$(DERIVATIVE_SCAN),SCAN_TOP,$(@D)/si.log); then \
	    echo "FAIL: the shift passed a broken chain"; exit 1; fi; \
	    grep -q "SCAN FAIL" $(@D)/si.log || { tail -5 $(@D)/si.log; echo "FAIL: the shift ended without a verdict"; exit 1; }; \
	    grep -m1 "ERROR.*chain" $(@D)/si.log | cut -c1-200
	$(PYTHON) -c "import json, sys; traced = json.load(open(sys.argv[1])); chains = traced['ancud_ldpc6']['chains']; \
	    last = str(max(int(index) for index, chain in chains.items() if (chain.get('parts') or [[None]])[0][0] == 'block')); \
	    chains[last] = {'kind': 'tied', 'value': 0, 'length': 0}; json.dump(traced, open(sys.argv[2], 'w'))" \
	    $(DERIVATIVE_SCAN)/chains.json $(@D)/engine_chain.json
	@if $(PYTHON) -c "$$DERIVATIVE_CHAIN_CHECK" $(@D)/engine_chain.json $(DERIVATIVE_TOP_RTL_FILE) > $(@D)/table.txt; then \
	    cat $(@D)/table.txt; echo "FAIL: the table check passed a table without an engine chain"; exit 1; fi; \
	    grep -m1 '^FAIL' $(@D)/table.txt
	touch $@

scan-flush-derivative-fault: $(DERIVATIVE_SCAN_FAULT)/pass
