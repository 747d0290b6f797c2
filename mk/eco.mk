.PHONY: spare-eco-engine spare-eco-top spare-eco-fault

# SPARE-CELL ECO
# A trial metal-only change on each routed level: one net gets a pair of spare inverters, is routed
# again, and goes to build/pd/LEVEL/eco, so the released layout stays as it is. Sign-off then judges the
# trial against the released layout (frozen), and its timing and routing.
# Where layouts and sign-off runs share a machine, HEAVY_LOCK can name a command that serializes them
# (flock FILE, say); it is empty by default.
HEAVY_LOCK ?=
SIGNOFF_ECO_CHECKS := frozen,slack,routing

# The trial reads the released layout as it stands, and never remakes it, so it runs every time.
build/pd/%/eco/final.odb: FORCE
	@test -s build/pd/$*/final.odb || { echo "no routed layout build/pd/$*/final.odb"; exit 1; }
	@mkdir -p $(@D) build/pd/$*/logs
	$(HEAVY_LOCK) $(PNR) flow/$*/21_spare_eco.tcl > build/pd/$*/logs/21_spare_eco.log 2>&1 \
	    || { tail -30 build/pd/$*/logs/21_spare_eco.log; exit 1; }
	grep -E "^(chosen|nets routed|router markers|spare ECO routed|extracted|  )" build/pd/$*/logs/21_spare_eco.log

spare-eco-engine: build/pd/engine/eco/final.odb
	@mkdir -p build/signoff_eco
	$(HEAVY_LOCK) signoff run signoff/ldpc_engine_spare_eco.toml -D layout=build/pd/engine/eco \
	    --only $(SIGNOFF_ECO_CHECKS) --out build/signoff_eco/engine -j 4 2>&1 | tee build/signoff_eco/engine.log

spare-eco-top: build/pd/top/eco/final.odb
	@mkdir -p build/signoff_eco
	$(HEAVY_LOCK) signoff run signoff/ancud_ldpc_spare_eco.toml -D layout=build/pd/top/eco \
	    --only $(SIGNOFF_ECO_CHECKS) --out build/signoff_eco/top -j 4 2>&1 | tee build/signoff_eco/top.log

# The engine's ECO must stop, with no net chosen, on the engine placed before its spares went in (with
# the routed extraction, whose extra nets are only warned of).
SPARE_ECO_FAULT_LAYOUT := build/pd/engine
SPARE_ECO_FAULT := build/spare_eco_fault

spare-eco-fault: build/pd/engine/9_place.odb build/pd/engine/final.odb
	rm -rf $(SPARE_ECO_FAULT) && mkdir -p $(SPARE_ECO_FAULT)/engine
	cp $(SPARE_ECO_FAULT_LAYOUT)/9_place.odb $(SPARE_ECO_FAULT)/engine/final.odb
	cp $(SPARE_ECO_FAULT_LAYOUT)/final.spef $(SPARE_ECO_FAULT)/engine/
	@if PD_BUILD=$(abspath $(SPARE_ECO_FAULT)) $(HEAVY_LOCK) $(PNR) flow/engine/21_spare_eco.tcl \
	    > $(SPARE_ECO_FAULT)/21_spare_eco.log 2>&1; then \
	    echo "FAIL: the spare ECO ran on a layout without spares"; exit 1; \
	fi
	@grep -q "no net within reach of two free spare inverters" $(SPARE_ECO_FAULT)/21_spare_eco.log \
	    || { tail -20 $(SPARE_ECO_FAULT)/21_spare_eco.log; echo "FAIL: the spare ECO stopped for another cause"; exit 1; }
	@test ! -e $(SPARE_ECO_FAULT)/engine/eco/final.odb || { echo "FAIL: a trial layout was written"; exit 1; }
	@echo "PASS: the spare ECO refused a layout without spares"
