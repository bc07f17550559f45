# ============================================================================
# revision.mk: release 1.4 sources from the base and patches
# ============================================================================

# Release 1.4 is the release 1.3 RTL, testbench and model with the patches
# of eco/cmd_lost/ applied to copies. The reference model holds none of the
# ring registers, so it is copied without a patch.
RELEASE_DIR     := build/release_1_4
RELEASE_ECO     := eco/cmd_lost
RELEASE_PATCHES := $(RELEASE_ECO)/rtl.patch $(RELEASE_ECO)/tb.patch
RELEASE_TESTS   := $(RELEASE_ECO)/bench_tests.txt
RELEASE_SCRIPTS := scripts/release_design.py scripts/revision.mk

RELEASE_BASE    = $(shell git ls-files rtl tb model sim)
RELEASE_INPUTS  = $(RELEASE_BASE) $(RELEASE_PATCHES) $(RELEASE_TESTS) design.json $(RELEASE_SCRIPTS)
RELEASE_TRACKED = rtl tb model sim $(RELEASE_ECO) design.json $(RELEASE_SCRIPTS)

.PHONY: release-1.4-sources

release-1.4-sources: $(RELEASE_DIR)/design.json

# Committed inputs only
# A file that is untracked or differs from the last commit stops the rule,
# so the copies always match a commit.
$(RELEASE_DIR)/inputs.sha: FORCE
	@test -n "$(RELEASE_BASE)" || { echo "release: git lists no file under rtl, tb, model or sim"; exit 1; }
	@for file in $(RELEASE_PATCHES) $(RELEASE_TESTS); do \
	  test -f $$file || { echo "release: $$file does not exist"; exit 1; }; \
	done
	@changed="$$(git status --porcelain --untracked-files=all -- $(RELEASE_TRACKED))"; \
	test -z "$$changed" || { echo "release: not committed:"; echo "$$changed"; exit 1; }
	$(call stamp,$(RELEASE_INPUTS),$(RELEASE_DIR) $(RELEASE_PATCHES))

# Patched copies and their design file
$(RELEASE_DIR)/design.json: $(RELEASE_DIR)/inputs.sha
	rm -rf $@ $(addprefix $(RELEASE_DIR)/,rtl tb model sim)
	cp --parents $(RELEASE_BASE) $(RELEASE_DIR)
	for file in $(RELEASE_PATCHES); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_DIR) < $$file || exit 1; \
	done
	$(PYTHON) scripts/release_design.py design.json $(RELEASE_DIR) $(RELEASE_TESTS) > $@.new
	@mv $@.new $@
