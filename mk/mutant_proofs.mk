# MUTANTS PROVEN EQUAL AT THE PORTS
# Each patch in tests/cases/mutants/ is one surviving mutant of the sign-off's draw, in a register-file
# wrapper. The wrapper with its patch is proven equal to the wrapper as written in both directions, with
# the register file as its simulation model. bad_read_gate closes the read gate in normal reads and must
# be found not equivalent.
include tools/mutant_proofs.mk

.PHONY: mutant-proofs

MUTANT_PROOFS := build/mutant_proofs
MUTANT_PATCHES := top14 engine99 engine103
MUTANT_BAD := bad_read_gate

MUTANT_MODULE_top14 := sram_1r1w_128x64
MUTANT_MODULE_engine99 := sram_1r1w_64x64
MUTANT_MODULE_engine103 := sram_1r1w_128x64
MUTANT_MODULE_bad_read_gate := sram_1r1w_128x64

# sources of a wrapper: its own file, the clock gate and the register file's model
mutant_sources = $(1) rtl/cg_icg.sv tb/models/$(patsubst sram_1r1w_%,fakeregfile_%,$(2)).sv

$(MUTANT_PROOFS)/%/rtl/patched: tests/cases/mutants/%.patch rtl/sram_1r1w_64x64.sv rtl/sram_1r1w_128x64.sv
	rm -rf $(@D) && mkdir -p $(@D)
	cp rtl/sram_1r1w_64x64.sv rtl/sram_1r1w_128x64.sv $(@D)/
	patch -s -d $(MUTANT_PROOFS)/$* -p1 < $<
	! cmp -s $(@D)/$(MUTANT_MODULE_$*).sv rtl/$(MUTANT_MODULE_$*).sv
	touch $@

define mutant_proof_rules
$(MUTANT_PROOFS)/$(1)/forward/status: $(MUTANT_PROOFS)/$(1)/rtl/patched rtl/$(MUTANT_MODULE_$(1)).sv rtl/cg_icg.sv \
        tb/models/$(patsubst sram_1r1w_%,fakeregfile_%,$(MUTANT_MODULE_$(1))).sv $(MUTANT_PROOF_TOOLS) mk/mutant_proofs.mk
	$$(call mutant_equivalence,$$(@D),$(MUTANT_MODULE_$(1)),\
	    $(call mutant_sources,rtl/$(MUTANT_MODULE_$(1)).sv,$(MUTANT_MODULE_$(1))),\
	    $(call mutant_sources,$(MUTANT_PROOFS)/$(1)/rtl/$(MUTANT_MODULE_$(1)).sv,$(MUTANT_MODULE_$(1))))

$(MUTANT_PROOFS)/$(1)/reverse/status: $(MUTANT_PROOFS)/$(1)/rtl/patched rtl/$(MUTANT_MODULE_$(1)).sv rtl/cg_icg.sv \
        tb/models/$(patsubst sram_1r1w_%,fakeregfile_%,$(MUTANT_MODULE_$(1))).sv $(MUTANT_PROOF_TOOLS) mk/mutant_proofs.mk
	$$(call mutant_equivalence,$$(@D),$(MUTANT_MODULE_$(1)),\
	    $(call mutant_sources,$(MUTANT_PROOFS)/$(1)/rtl/$(MUTANT_MODULE_$(1)).sv,$(MUTANT_MODULE_$(1))),\
	    $(call mutant_sources,rtl/$(MUTANT_MODULE_$(1)).sv,$(MUTANT_MODULE_$(1))))
endef
$(foreach mutant,$(MUTANT_PATCHES) $(MUTANT_BAD),$(eval $(call mutant_proof_rules,$(mutant))))

# Only exit 0 passes a proof, and the bad patch passes only with exit 1 (a difference found), so an
# undecided or crashed run fails either way.
$(MUTANT_PROOFS)/pass: $(foreach mutant,$(MUTANT_PATCHES),$(MUTANT_PROOFS)/$(mutant)/forward/status \
        $(MUTANT_PROOFS)/$(mutant)/reverse/status) $(MUTANT_PROOFS)/$(MUTANT_BAD)/forward/status
	@status=0; for mutant in $(MUTANT_PATCHES); do for side in forward reverse; do \
	    result=$$(cat $(MUTANT_PROOFS)/$$mutant/$$side/status); echo "$$mutant $$side: exit $$result"; \
	    test "$$result" = 0 || status=1; done; done; \
	result=$$(cat $(MUTANT_PROOFS)/$(MUTANT_BAD)/forward/status); echo "$(MUTANT_BAD) forward: exit $$result (1 expected)"; \
	test "$$result" = 1 || status=1; exit $$status
	touch $@

mutant-proofs: $(MUTANT_PROOFS)/pass
