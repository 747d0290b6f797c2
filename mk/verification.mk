# SCAN SHIFT AND RESET SIMULATION
include tools/verification.mk

.PHONY: scan-flush scan-flush-engine scan-flush-top scan-flush-top-eco scan-flush-fault reset-4state reset-4state-fault

VERIF := build/verif
VERIF_THREADS := 4
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_64x64.sv tb/models/fakeregfile_128x64.sv

# NETLISTS
# The routed netlist of a level where it exists, else one written from a copy of its placed database
# with the spares in, so that a layout run going on beside this one cannot change the file half-way.
# Either can be given.
SCAN_ENGINE_NETLIST ?= $(if $(wildcard build/pd/engine/final.v),build/pd/engine/final.v,$(VERIF)/pd/engine/9_spares.v)
SCAN_TOP_NETLIST ?= $(if $(wildcard build/pd/top/final.v),build/pd/top/final.v,$(VERIF)/pd/top/9_spares.v)

# The top of release 1.3, the metal-only ECO on the released top. Its own checks read it from here.
ECO_TOP_LAYOUT ?= build/pd/top_eco
SCAN_TOP_ECO_NETLIST ?= $(ECO_TOP_LAYOUT)/final.v

$(VERIF)/pd/%/9_spares.v: PD_THREADS := $(VERIF_THREADS)
$(VERIF)/pd/%/9_spares.v: build/pd/%/9_spares.odb flow/common/write_netlist.tcl
	@mkdir -p $(@D)
	cp $< $(@D)/9_spares.odb
	PD_BUILD=$(abspath $(VERIF)/pd) NETLIST_LEVEL=$* NETLIST_STAGE=9_spares $(PNR) flow/common/write_netlist.tcl \
	    > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# SHIFT THROUGH EVERY CHAIN
# The chains are traced from each scan output back to its scan input, and the testbench shifts a
# pattern through them in test mode with the lengths and polarities of the trace.
SCAN_FLUSH_INPUTS := tb/tb_scan_flush.sv scripts/scan_chains.py scripts/cell_models.py $(OWN_MODELS) \
                     mk/verification.mk tools/verification.mk

# $(call scan_flush,DIR,TOP,NETLISTS,DEFINE)
define scan_flush
	rm -rf $(1) && mkdir -p $(1)
	$(PYTHON) scripts/cell_models.py --kit $(KIT_CELL_MODELS) --out $(1)/cells --skip ICGx1_ASAP7_75t_L $(3)
	$(PYTHON) scripts/scan_chains.py --top $(2) --block-numbering $(addprefix --netlist ,$(3)) \
	    $$(printf -- '--models %s ' $(1)/cells/*.v $(OWN_MODELS)) \
	    --json $(1)/chains.json --header $(1)/chains.svh | tee $(1)/chains.txt
	printf '%s\n' tb/tb_scan_flush.sv $(3) $(1)/cells/*.v $(OWN_MODELS) > $(1)/files.f
	start=$$(date +%s); $(call simulate_gates,$(1)/files.f,$(1),$(4),$(1)/sim.log); status=$$?; \
	    echo "simulation $$(( $$(date +%s) - start )) s, exit $$status"; tail -5 $(1)/sim.log; \
	    test $$status -eq 0 && grep -qx "SCAN PASS" $(1)/sim.log
endef

$(VERIF)/scan_engine/pass: $(SCAN_ENGINE_NETLIST) $(SCAN_FLUSH_INPUTS)
	$(call scan_flush,$(@D),ldpc_engine,$(SCAN_ENGINE_NETLIST),)
	touch $@

$(VERIF)/scan_top/pass: $(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST) $(SCAN_FLUSH_INPUTS)
	$(call scan_flush,$(@D),ancud_ldpc,$(SCAN_TOP_NETLIST) $(SCAN_ENGINE_NETLIST),SCAN_TOP)
	touch $@

# The top of release 1.3 shifts in a folder of its own. Its used spare flop is a functional flop: the
# trace must find it on a chain, and the shift runs through that chain.
$(VERIF)/scan_top_eco/pass: $(SCAN_TOP_ECO_NETLIST) $(SCAN_ENGINE_NETLIST) $(SCAN_FLUSH_INPUTS)
	$(call scan_flush,$(@D),ancud_ldpc,$(SCAN_TOP_ECO_NETLIST) $(SCAN_ENGINE_NETLIST),SCAN_TOP)
	grep -E '^  used spare flop' $(@D)/chains.txt || echo "no used spare flop in $(SCAN_TOP_ECO_NETLIST)"
	touch $@

scan-flush-engine: $(VERIF)/scan_engine/pass
scan-flush-top: $(VERIF)/scan_top/pass
scan-flush-top-eco: $(VERIF)/scan_top_eco/pass
scan-flush: scan-flush-engine scan-flush-top

# BAD NETLISTS
# Copies of the engine netlist with one SI pin moved past a flop, and with one SE pin tied low. The
# trace must refuse each, and the shift, run with the good netlist's chain table, must fail too. In a
# third copy the output of a free spare flop is on a net, which makes it a functional flop off every
# chain: the trace must refuse it, while the shift, which never reaches that flop, is not run.
SCAN_FAULTS := si se spare

$(VERIF)/scan_fault/pass: $(VERIF)/scan_engine/pass scripts/netlist_fault.py
	rm -rf $(@D) && mkdir -p $(@D)
	for fault in $(SCAN_FAULTS); do \
	    $(PYTHON) scripts/netlist_fault.py --module ldpc_engine --fault $$fault \
	        $(SCAN_ENGINE_NETLIST) $(@D)/$$fault.v > $(@D)/$$fault.txt || exit 1; \
	    if $(PYTHON) scripts/scan_chains.py --top ldpc_engine --netlist $(@D)/$$fault.v \
	        $$(printf -- '--models %s ' $(VERIF)/scan_engine/cells/*.v $(OWN_MODELS)) \
	        --json $(@D)/$$fault.json --header $(@D)/$$fault.svh >> $(@D)/$$fault.txt; then \
	        echo "$$fault: the trace passed a bad netlist"; exit 1; fi; \
	    if [ $$fault = spare ]; then \
	        grep -q "^FAIL ldpc_engine: scan flop spare_c[0-9]*_flop[0-9]* is on no chain" $(@D)/$$fault.txt \
	            || { echo "spare: the trace failed, but not on the used spare flop"; exit 1; }; \
	        echo "$$fault: $$(head -1 $(@D)/$$fault.txt)"; grep "^FAIL" $(@D)/$$fault.txt | head -1; continue; \
	    fi; \
	    sed 's|^$(SCAN_ENGINE_NETLIST)$$|$(@D)/'$$fault'.v|' $(VERIF)/scan_engine/files.f > $(@D)/$$fault.f; \
	    if $(call simulate_gates,$(@D)/$$fault.f,$(VERIF)/scan_engine,,$(@D)/$$fault.log); then \
	        echo "$$fault: the shift passed a bad netlist"; exit 1; fi; \
	    grep -q "SCAN FAIL" $(@D)/$$fault.log || { echo "$$fault: the shift ended without a verdict"; exit 1; }; \
	    echo "$$fault: $$(head -1 $(@D)/$$fault.txt)"; \
	    grep "^FAIL" $(@D)/$$fault.txt | head -1; \
	    grep -m1 "ERROR.*chain" $(@D)/$$fault.log; \
	done
	touch $@

scan-flush-fault: $(VERIF)/scan_fault/pass

# FOUR-STATE RESET
# The RTL at both levels from an unknown state with every clock gate closed: the engine once, the top
# with both resets first and with each domain's reset first.
RESET_TESTS := both core_first cfg_first
RESET_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/ancud_ldpc.json'))['files']))") \
               $(OWN_MODELS) tb/tb_reset_4state.sv

$(VERIF)/reset/pass: $(RESET_FILES) mk/verification.mk tools/verification.mk
	rm -rf $(@D) && mkdir -p $(@D)
	printf '%s\n' $(RESET_FILES) > $(@D)/files.f
	status=0; for test in engine $(RESET_TESTS); do \
	    if [ $$test = engine ]; then top=tb_reset_4state_engine; else top=tb_reset_4state; fi; \
	    $(call simulate_rtl,$(@D)/files.f,$$top,$(@D)/$$test.log,+test=$$test); code=$$?; \
	    last=$$(grep -v '^ *Time:' $(@D)/$$test.log | tail -1); echo "$$test: $$last (exit $$code)"; \
	    [ $$code -eq 0 ] && [ "$$last" = "RESET PASS" ] || status=1; \
	done; exit $$status
	touch $@

reset-4state: $(VERIF)/reset/pass

# BAD RTL
# Each row of the table takes one reset term out of a copy of the RTL; the run must fail with the
# row's message.
RESET_FAULTS := tests/cases/reset_faults.tsv

$(VERIF)/reset_fault/pass: $(VERIF)/reset/pass $(RESET_FAULTS) scripts/rtl_fault.py
	rm -rf $(@D) && mkdir -p $(@D)
	for name in $$(tail -n +2 $(RESET_FAULTS) | cut -f1); do \
	    IFS=$$'\t' read -r top test expect < <($(PYTHON) scripts/rtl_fault.py --table $(RESET_FAULTS) \
	        --name $$name --out $(@D)/$$name $(RESET_FILES)) || exit 1; \
	    if $(call simulate_rtl,$(@D)/$$name/files.f,$$top,$(@D)/$$name/sim.log,+test=$$test); then \
	        echo "$$name: the reset run passed a bad copy"; exit 1; fi; \
	    grep -q "RESET FAIL" $(@D)/$$name/sim.log || { echo "$$name: the run ended without a verdict"; exit 1; }; \
	    grep -qF "$$expect" $(@D)/$$name/sim.log || { echo "$$name: failed, but not with '$$expect'"; exit 1; }; \
	    echo "$$name: $$(grep -m1 -F "$$expect" $(@D)/$$name/sim.log)"; \
	done
	touch $@

reset-4state-fault: $(VERIF)/reset_fault/pass
