# ============================================================================
# mutants.mk: hand mutants of the cmd_lost logic
# ============================================================================

# Sign-off's own draw of mutants does not reach the cmd_lost logic of the
# ring node, so every mutant in tests/mutants/cmd_lost must fail a bench
# run. The check takes about five minutes and runs in CI and in make signoff.
MUTANT_CHECK := scripts/run_view_check.sh cmd_lost_mutants

.PHONY: check-cmd-lost-mutants check-cmd-lost-mutants-bad

check-cmd-lost-mutants:
	DESIGN_FILE=design.json \
	  $(MUTANT_CHECK) build/checks/cmd_lost_mutants.log \
	  scripts/cmd_lost_mutants.sh tests/mutants/cmd_lost build/checks/cmd_lost_mutants

# An equivalent mutant must be reported as a survivor
check-cmd-lost-mutants-bad:
	DESIGN_FILE=design.json EXPECT_FAIL="01_clear_before_set SURVIVED" \
	  $(MUTANT_CHECK) build/checks/cmd_lost_mutants_bad.log \
	  scripts/cmd_lost_mutants.sh tests/mutants/cmd_lost_bad build/checks/cmd_lost_mutants_bad

OWN_CHECKS += check-cmd-lost-mutants check-cmd-lost-mutants-bad
