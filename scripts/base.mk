# ============================================================================
# base.mk: rebuilt base layout against the release fingerprint
# ============================================================================

BASE_DB        ?= $(BUILD)/6_final.odb
BASE_REFERENCE ?= eco/base/release_1_3.txt

.PHONY: base-check base-check-bad base-fingerprint

# Cells, fill, pins, outline and every layer's shapes against the release.
# KEEP_ITEMS=1 keeps the sorted items of each section for a diff.
base-check:
	scripts/base_check.sh $(BASE_DB) $(BASE_REFERENCE) build/checks/base

# One register moved by one site must fail on the cells section
base-check-bad:
	CASE_FILE=tests/cases/base_cell_moved.tcl EXPECT_FAIL="differ from $(BASE_REFERENCE): cells" \
	  scripts/run_view_check.sh base_check build/checks/base_bad.log \
	  scripts/base_check.sh $(BASE_DB) $(BASE_REFERENCE) build/checks/base_bad

# Writes the reference from a released final database, for example
# make base-fingerprint RELEASE_DB=FOLDER/6_final.odb RELEASE_NOTE="release 1.3 (run NAME, commit ID)"
base-fingerprint:
	@test -n "$(RELEASE_DB)" -a -n "$(RELEASE_NOTE)" || { echo "base-fingerprint: set RELEASE_DB and RELEASE_NOTE"; exit 1; }
	@mkdir -p $(dir $(BASE_REFERENCE))
	DB_FILE=$(RELEASE_DB) OUT_FILE=$(BASE_REFERENCE) SOURCE_NOTE="$(RELEASE_NOTE)" \
	  openroad -no_init -exit -threads 1 scripts/base_fingerprint.tcl > build/base_fingerprint.log 2>&1 \
	  || { tail -20 build/base_fingerprint.log; exit 1; }
	@grep "^base_fingerprint:" build/base_fingerprint.log
