.PHONY: derivative-sources

# RELEASE 1.4 SOURCES
# The six-engine derivative (ancud_ldpc6) is release 1.3's function at six engines: the frozen RTL and
# benches with the patches of eco/ and then those of derivative/ applied to a copy in build/derivative/src.
# As for release 1.3, a patch must apply exactly, and derivative/ may hold no patch that the list leaves out.
DERIVATIVE_BUILD := build/derivative
DERIVATIVE_SRC := $(DERIVATIVE_BUILD)/src
DERIVATIVE_PATCHES := derivative/engines6.patch

$(DERIVATIVE_BUILD)/src.key: $(ECO_PATCHES) $(sort $(DERIVATIVE_PATCHES) $(wildcard derivative/*.patch)) $(ECO_FROZEN) FORCE
	$(content_key)

$(DERIVATIVE_SRC)/applied: $(DERIVATIVE_BUILD)/src.key
	@test "$(sort $(wildcard derivative/*.patch))" = "$(sort $(DERIVATIVE_PATCHES))" \
	    || { echo "derivative/ holds $(sort $(wildcard derivative/*.patch)), DERIVATIVE_PATCHES $(sort $(DERIVATIVE_PATCHES))"; exit 1; }
	rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_SRC)
	cp -r rtl tb $(DERIVATIVE_SRC)/
	@for patch in $(ECO_PATCHES) $(DERIVATIVE_PATCHES); do \
	    patch -p1 -d $(DERIVATIVE_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(abspath .)/$$patch > $(DERIVATIVE_BUILD)/patch.log 2>&1; code=$$?; \
	    cat $(DERIVATIVE_BUILD)/patch.log; \
	    if [ $$code -ne 0 ] || grep -qiE 'offset|fuzz|reject|malformed' $(DERIVATIVE_BUILD)/patch.log; then \
	        echo "$$patch does not apply exactly"; exit 1; \
	    fi; \
	done
	printf '%s\n' $(ECO_PATCHES) $(DERIVATIVE_PATCHES) > $@

derivative-sources: $(DERIVATIVE_SRC)/applied
