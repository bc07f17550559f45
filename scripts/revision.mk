# ============================================================================
# revision.mk: release 1.4 sources from the base and patches
# ============================================================================

# Release 1.4 is the release 1.3 RTL, testbench and model with the patches
# of eco/cmd_lost/ applied to copies. The reference model holds none of the
# ring registers, so it is copied without a patch.
RELEASE_DIR     := build/release_1_4
RELEASE_ECO     := eco/cmd_lost
RELEASE_PATCHES := $(RELEASE_ECO)/rtl.patch $(RELEASE_ECO)/tb.patch
RELEASE_SCRIPTS := scripts/release_design.py scripts/revision.mk

RELEASE_BASE    = $(shell git ls-files rtl tb model sim)
RELEASE_INPUTS  = $(RELEASE_BASE) $(RELEASE_PATCHES) design.json $(RELEASE_SCRIPTS)
RELEASE_TRACKED = rtl tb model sim $(RELEASE_ECO) design.json $(RELEASE_SCRIPTS)

.PHONY: release-1.4-sources

release-1.4-sources: $(RELEASE_DIR)/design.json

# Committed inputs only
# A file that is untracked or differs from the last commit stops the rule,
# so the copies always match a commit.
$(RELEASE_DIR)/inputs.sha: FORCE
	@test -n "$(RELEASE_BASE)" || { echo "release: git lists no file under rtl, tb, model or sim"; exit 1; }
	@for file in $(RELEASE_PATCHES); do \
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
	$(PYTHON) scripts/release_design.py design.json $(RELEASE_DIR) > $@.new
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Release 1.4 layout
# ----------------------------------------------------------------------------

# The base rebuilt by the main flow must match release 1.3's fingerprint
# before the metal edits of eco/cmd_lost/ are applied to it. Sign-off then
# judges the revision's database with signoff/tdmr_det_meco.toml, and the
# own checks and views run on it as on the base.
REVISION_ECO     := cmd_lost
REVISION_DIR     := build/meco/$(REVISION_ECO)
REVISION_SIGNOFF := signoff/tdmr_det_meco.toml
REVISION_SPEF    := build/signoff/tdmr_det_meco/parasitics
REVISION_VALUE   := 0x01
REVISION_OWN      = $(filter-out views-check views-check-bad,$(OWN_CHECKS)) check-revision check-revision-bad base-check-bad
REVISION_FILES   := FINAL_DB=$(REVISION_DIR)/6_final.odb FINAL_GDS=$(REVISION_DIR)/6_final.gds \
                    SPEF_DIR=$(REVISION_SPEF) DESIGN_FILE=$(RELEASE_DIR)/design.json REVISION_EXPECT=$(REVISION_VALUE)

.PHONY: revision revision-checks revision-views check-revision check-revision-bad

revision: base-check
	$(MAKE) meco ECO=$(REVISION_ECO)
	$(MAKE) release-1.4-sources

revision-checks:
	@status=0; \
	for check in $(REVISION_OWN); do $(MAKE) $$check $(REVISION_FILES) || status=1; done; \
	$(MAKE) revision-views || status=1; \
	exit $$status

# Views of the revision's database; its final files are never remade here
revision-views:
	$(MAKE) -o $(REVISION_DIR)/6_final.odb -o $(REVISION_DIR)/6_final.gds BUILD=$(REVISION_DIR) \
	  views views-check-bad

# Revision field of the ID register, read from the tie cells' loads; the
# base reads 0x00
REVISION_EXPECT ?= 0x00
check-revision:
	DB_FILE=$(FINAL_DB) REVISION=$(REVISION_EXPECT) \
	  scripts/run_view_check.sh check_revision build/checks/check_revision.log \
	  openroad -no_init -exit -threads 2 scripts/check_revision.tcl

# Bit 7 moved to its tie-high must fail
check-revision-bad:
	DB_FILE=$(FINAL_DB) REVISION=$(REVISION_EXPECT) \
	  CASE_FILE=tests/cases/revision_bit_raised.tcl EXPECT_FAIL="revision reads 0x8" \
	  scripts/run_view_check.sh check_revision build/checks/check_revision_bad.log \
	  openroad -no_init -exit -threads 2 scripts/check_revision.tcl
