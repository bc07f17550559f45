# ============================================================================
# views_diff.mk: revision views against the base views
# ============================================================================

BASE_VIEWS      ?= build/tdmr_det/views
VIEWS_DIFF_FILE ?= $(REVISION_DIR)/views_diff.txt
VIEWS_DIFF_BAD  := build/checks/views_diff_bad

.PHONY: views-diff views-diff-bad

views-diff:
	@mkdir -p $(dir $(VIEWS_DIFF_FILE))
	$(PYTHON) scripts/views_diff.py $(BASE_VIEWS) $(REVISION_DIR)/views > $(VIEWS_DIFF_FILE).new
	@mv $(VIEWS_DIFF_FILE).new $(VIEWS_DIFF_FILE)
	@grep -E "^(Liberty|  largest|  [0-9]+ pins over|LEF|  equal|  [0-9]+ differences|SDC|views_diff: func)" $(VIEWS_DIFF_FILE)

# A model with a broken statement and a missing folder must both stop the
# script with their own message.
views-diff-bad:
	@rm -rf $(VIEWS_DIFF_BAD)
	@mkdir -p $(VIEWS_DIFF_BAD)/views
	ln -s $(abspath $(BASE_VIEWS))/* $(VIEWS_DIFF_BAD)/views/
	rm $(VIEWS_DIFF_BAD)/views/$(DESIGN)_func_ss.lib
	cp tests/cases/views_diff_unreadable.lib $(VIEWS_DIFF_BAD)/views/$(DESIGN)_func_ss.lib
	@if $(PYTHON) scripts/views_diff.py $(BASE_VIEWS) $(VIEWS_DIFF_BAD)/views > $(VIEWS_DIFF_BAD)/unreadable.log 2>&1; then \
	  echo "views-diff-bad: the broken model passed"; exit 1; fi
	@grep -q "line 14: unreadable statement 'capacitance 0.8198'" $(VIEWS_DIFF_BAD)/unreadable.log \
	  || { echo "views-diff-bad: broken model rejected for another reason"; cat $(VIEWS_DIFF_BAD)/unreadable.log; exit 1; }
	@if $(PYTHON) scripts/views_diff.py $(BASE_VIEWS) $(VIEWS_DIFF_BAD)/none > $(VIEWS_DIFF_BAD)/missing.log 2>&1; then \
	  echo "views-diff-bad: a missing folder passed"; exit 1; fi
	@grep -q "missing $(VIEWS_DIFF_BAD)/none/$(DESIGN)_func_ss.lib" $(VIEWS_DIFF_BAD)/missing.log \
	  || { echo "views-diff-bad: missing folder rejected for another reason"; cat $(VIEWS_DIFF_BAD)/missing.log; exit 1; }
	@echo "views-diff-bad: broken model and missing folder rejected"
