# ============================================================================
# checks.mk: the project's own sign-off checks
# ============================================================================

FINAL_DB  ?= $(BUILD)/6_final.odb
FINAL_GDS ?= $(BUILD)/6_final.gds
SS_SPEF   ?= build/signoff/$(DESIGN)/parasitics/SS.spef

# Placement density of the flow, as a percentage
UTIL_LIMIT := 62

OWN_CHECKS := check-scan-shift check-x check-slvt check-insertion check-utilization \
              check-gds-layers check-gds-layers-bad check-record-width

.PHONY: $(OWN_CHECKS)

check-scan-shift:
	scripts/scan_shift.sh $(FINAL_DB)

check-x:
	scripts/x_check.sh

check-slvt:
	scripts/slvt_share.sh $(FINAL_DB)

# The sign-off run's SS parasitics, when that run has written them
check-insertion:
	if [ -f $(SS_SPEF) ]; then scripts/clock_insertion.sh $(FINAL_DB) $(SS_SPEF); \
	else scripts/clock_insertion.sh $(FINAL_DB); fi

check-utilization:
	scripts/utilization.sh $(BUILD)/3_place.odb $(UTIL_LIMIT)

check-gds-layers:
	$(PYTHON_EXE) scripts/gds_layers.py $(FINAL_GDS)

check-gds-layers-bad:
	$(PYTHON_EXE) tests/cases/gds_layers_m8.py $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS))

check-record-width:
	scripts/check_record_width.sh
