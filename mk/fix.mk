.PHONY: fix-sources fix-sources-fault fix-bench route-top-fix place-top-fix image-top-fix

# RELEASE 1.4.1 SOURCES
# Release 1.4.1 mends two faults of the top (runs/top_fix.rst): the frozen RTL and benches take the
# patches of eco/ and then those of fix/, applied to a copy in build/fix/src. As for release 1.3, a patch
# must apply exactly, and fix/ may hold no patch that the list leaves out.
FIX_BUILD := build/fix
FIX_SRC := $(FIX_BUILD)/src
FIX_PATCH_DIR := fix
FIX_PATCHES := fix/rtl.patch fix/bench.patch

$(FIX_BUILD)/src.key: $(ECO_PATCHES) $(sort $(FIX_PATCHES) $(wildcard $(FIX_PATCH_DIR)/*.patch)) $(ECO_FROZEN) FORCE
	$(content_key)

$(FIX_SRC)/applied: $(FIX_BUILD)/src.key
	@test "$(sort $(wildcard $(FIX_PATCH_DIR)/*.patch))" = "$(sort $(FIX_PATCHES))" \
	    || { echo "$(FIX_PATCH_DIR)/ holds $(sort $(wildcard $(FIX_PATCH_DIR)/*.patch)), FIX_PATCHES $(sort $(FIX_PATCHES))"; exit 1; }
	rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC)
	cp -r rtl tb $(FIX_SRC)/
	@for patch in $(ECO_PATCHES) $(FIX_PATCHES); do \
	    patch -p1 -d $(FIX_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -i $(abspath .)/$$patch > $(FIX_BUILD)/patch.log 2>&1; code=$$?; \
	    cat $(FIX_BUILD)/patch.log; \
	    if [ $$code -ne 0 ] || grep -qiE 'offset|fuzz|reject|malformed' $(FIX_BUILD)/patch.log; then \
	        echo "$$patch does not apply exactly"; exit 1; \
	    fi; \
	done
	printf '%s\n' $(ECO_PATCHES) $(FIX_PATCHES) > $@

fix-sources: $(FIX_SRC)/applied

# BAD PATCH LISTS
# The sources rule must refuse a list that leaves out rtl.patch, and a copy of it whose hunks start three
# lines early.
FIX_SOURCE_FAULTS := $(FIX_BUILD)/source_faults

fix-sources-fault:
	rm -rf $(FIX_SOURCE_FAULTS) && mkdir -p $(FIX_SOURCE_FAULTS)/offset/patches
	cp $(FIX_PATCHES) $(FIX_SOURCE_FAULTS)/offset/patches/
	perl -pe 's/^@@ -(\d+),(\d+) \+(\d+),(\d+) @@/sprintf("@@ -%d,%d +%d,%d @@", $$1 > 4 ? $$1 - 3 : $$1, $$2, $$3 > 4 ? $$3 - 3 : $$3, $$4)/e' \
	    fix/rtl.patch > $(FIX_SOURCE_FAULTS)/offset/patches/rtl.patch
	! cmp -s fix/rtl.patch $(FIX_SOURCE_FAULTS)/offset/patches/rtl.patch
	@for fault in list offset; do \
	    case $$fault in \
	        list) vars="FIX_PATCHES=$(filter-out fix/rtl.patch,$(FIX_PATCHES))"; expect="fix/ holds";; \
	        offset) vars="FIX_PATCH_DIR=$(FIX_SOURCE_FAULTS)/offset/patches \
	            FIX_PATCHES='$(addprefix $(FIX_SOURCE_FAULTS)/offset/patches/,$(notdir $(FIX_PATCHES)))'"; \
	            expect="rtl.patch does not apply exactly";; \
	    esac; \
	    log=$(FIX_SOURCE_FAULTS)/$$fault.log; \
	    if eval $(MAKE) --no-print-directory FIX_BUILD=$(FIX_SOURCE_FAULTS)/$$fault $$vars fix-sources > $$log 2>&1; then \
	        echo "FAIL: the sources rule took the bad $$fault"; exit 1; fi; \
	    grep -qF "$$expect" $$log || { tail -5 $$log; echo "FAIL: $$fault refused, but not with '$$expect'"; exit 1; }; \
	    echo "$$fault: $$(grep -m1 -F "$$expect" $$log)"; \
	done

FIX_RTL_FILES = $(call design_files,designs/ancud_ldpc_fix.json)
FIX_MODELS := $(addprefix $(FIX_SRC)/,$(OWN_MODELS))

# BENCH
# The top's bench of release 1.4.1 in sign-off, on the patched RTL.
fix-bench: $(FIX_SRC)/applied
	$(HEAVY_LOCK) signoff run signoff/ancud_ldpc_fix.toml --only lock,design,bench --out build/signoff/ancud_ldpc_fix.bench -j 4
