# ============================================================================
# spare_places.mk: spare group places against the plan's table
# ============================================================================

SPARE_PLACES_DB  ?= $(BUILD)/3_place.odb
SPARE_PLACES_OUT ?= $(BUILD)/spare_places.tcl

.PHONY: spare-places

# The plan's table stays as released, so a difference is reported and does
# not fail the target. A missing database or a stopped run does.
spare-places:
	@test -f $(SPARE_PLACES_DB) || { echo "spare_places: missing database $(SPARE_PLACES_DB)"; exit 1; }
	@mkdir -p $(dir $(SPARE_PLACES_OUT))
	@DB_FILE=$(SPARE_PLACES_DB) SETUP_FILE=flow/$(DESIGN)/setup.tcl PLAN_FILE=flow/$(DESIGN)/spares.tcl \
	  OUT_FILE=$(SPARE_PLACES_OUT) timeout 600 openroad -no_init -exit -threads 2 scripts/spare_places.tcl \
	  > $(SPARE_PLACES_OUT:.tcl=.log) 2>&1 \
	  || { tail -5 $(SPARE_PLACES_OUT:.tcl=.log); echo "spare_places: openroad stopped"; exit 1; }
	@grep "^spare_places:" $(SPARE_PLACES_OUT:.tcl=.log)
	@grep -q "^spare_places: .* groups generated" $(SPARE_PLACES_OUT:.tcl=.log) \
	  || { echo "spare_places: no summary in $(SPARE_PLACES_OUT:.tcl=.log)"; exit 1; }
