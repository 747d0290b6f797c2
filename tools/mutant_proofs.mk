# EQUIVALENCE RECIPE FOR mk/mutant_proofs.mk
# The golden is written from the sources as read, the candidate is synthesized from the other set, and
# synthesis must report its own proof from the design as read to the netlist. The exit status of the
# equivalence run is left in DIR/status for the caller to judge.
MUTANT_PROOF_TOOLS := tools/mutant_proofs.mk tools/mutant_synth.tcl tools/mutant_job.yaml

# $(call mutant_equivalence,DIR,TOP,GOLDEN_SOURCES,CANDIDATE_SOURCES)
define mutant_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn tools/mutant_synth.tcl $(2) $(1)/in $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -q "PROOF-001.*proved" $(1)/synth.log || { echo "$(1): synthesis did not prove its netlist"; exit 1; }
	gatesyn ref --top $(2) $(addprefix --lib ,$(CELL_LIBS)) --findings $(1)/in/ref.findings \
	    -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(2)|' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(CELL_LIBS))|' tools/mutant_job.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > status; tail -1 eqcheck.out
endef
