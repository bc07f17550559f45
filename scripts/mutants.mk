# ============================================================================
# mutants.mk: hand mutants of the release 1.4 cmd_lost logic
# ============================================================================

# Sign-off's own draw of mutants does not reach the new logic of release
# 1.4, so every mutant in tests/mutants/cmd_lost must fail a bench run. The
# check takes about five minutes and runs in CI and with the revision's own
# checks.
MUTANT_CHECK := scripts/run_view_check.sh cmd_lost_mutants

.PHONY: check-cmd-lost-mutants check-cmd-lost-mutants-bad

check-cmd-lost-mutants: release-1.4-sources
	DESIGN_FILE=$(RELEASE_DIR)/design.json \
	  $(MUTANT_CHECK) build/checks/cmd_lost_mutants.log \
	  scripts/cmd_lost_mutants.sh tests/mutants/cmd_lost build/checks/cmd_lost_mutants

# An equivalent mutant must be reported as a survivor
check-cmd-lost-mutants-bad: release-1.4-sources
	DESIGN_FILE=$(RELEASE_DIR)/design.json EXPECT_FAIL="01_clear_before_set SURVIVED" \
	  $(MUTANT_CHECK) build/checks/cmd_lost_mutants_bad.log \
	  scripts/cmd_lost_mutants.sh tests/mutants/cmd_lost_bad build/checks/cmd_lost_mutants_bad

# The revision's own checks take both targets. The file must therefore be
# included after revision.mk, which sets that list.
REVISION_OWN += check-cmd-lost-mutants check-cmd-lost-mutants-bad
