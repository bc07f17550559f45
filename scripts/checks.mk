# ============================================================================
# checks.mk: the project's own sign-off checks
# ============================================================================

FINAL_DB  ?= $(BUILD)/6_final.odb
FINAL_GDS ?= $(BUILD)/6_final.gds
SPEF_DIR  ?= build/signoff/$(DESIGN)/parasitics
SS_SPEF   ?= $(SPEF_DIR)/SS.spef

# Placement density of the flow, as a percentage
UTIL_LIMIT := 62

OWN_CHECKS := check-scan-shift check-x check-slvt check-insertion check-insertion-bad check-utilization \
              check-gds-layers check-gds-layers-bad check-record-width check-clock-slew check-clock-slew-bad \
              check-spares check-spares-bad check-revision check-revision-bad check-short-gaps check-short-gaps-bad \
              check-metal-bends check-metal-bends-bad

.PHONY: $(OWN_CHECKS)

check-scan-shift:
	scripts/scan_shift.sh $(FINAL_DB)

check-x:
	scripts/x_check.sh

check-slvt:
	scripts/slvt_share.sh $(FINAL_DB)

# On the sign-off run's SS parasitics. Without them the check fails, since
# a placement estimate is no sign-off figure.
check-insertion:
	scripts/clock_insertion.sh $(FINAL_DB) $(SS_SPEF)

# The same check with a missing SPEF must fail for that reason
MISSING_SPEF := build/checks/clock_insertion/missing_SS.spef
check-insertion-bad:
	@mkdir -p build/checks
	@rm -f $(MISSING_SPEF)
	@if scripts/clock_insertion.sh $(FINAL_DB) $(MISSING_SPEF) > build/checks/clock_insertion_bad.log 2>&1; then \
	  echo "clock_insertion passed without parasitics"; exit 1; \
	fi
	@grep -qxF "FAIL clock_insertion missing SPEF $(MISSING_SPEF)" build/checks/clock_insertion_bad.log \
	  || { echo "clock_insertion: the missing SPEF was not judged"; tail -3 build/checks/clock_insertion_bad.log; exit 1; }
	@echo "clock_insertion: missing SPEF rejected"

check-utilization:
	scripts/utilization.sh $(BUILD)/3_place.odb $(UTIL_LIMIT)

check-gds-layers:
	$(PYTHON_EXE) scripts/gds_layers.py $(FINAL_GDS)

check-gds-layers-bad:
	$(PYTHON_EXE) tests/cases/gds_layers_m8.py $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS))

check-record-width:
	scripts/check_record_width.sh

# Clock network slew in both modes at SS, TT and FF, on the sign-off SPEFs
check-clock-slew:
	scripts/clock_slew.sh $(FINAL_DB) $(SPEF_DIR)

# An SRAM clock buffer at the smallest drive must fail at its SRAM clock pin
check-clock-slew-bad:
	MODES=func CORNERS=SS CASE_FILE=tests/cases/clock_slew_sram_buffer.tcl EXPECT_FAIL="u_split.u_buffer_2.u_macro/clk" \
	  scripts/run_view_check.sh clock_slew build/checks/clock_slew/bad.log scripts/clock_slew.sh $(FINAL_DB) $(SPEF_DIR)

# Spare groups by region and kind against the plan, and every register
# within their reach. SPARES_DB=build/tdmr_det/3_place.odb checks a placed
# database.
SPARES_DB ?= $(FINAL_DB)
check-spares:
	scripts/check_spares.sh $(SPARES_DB)

# One ECS group deleted must fail for its region
check-spares-bad:
	CASE_FILE=tests/cases/spares_group_removed.tcl EXPECT_FAIL="ecs_east_north holds" \
	  scripts/run_view_check.sh check_spares build/checks/check_spares_bad.log \
	  scripts/check_spares.sh $(SPARES_DB) build/checks/check_spares_bad

# Revision field of the ID register, read from the tie cells' loads; a new
# set of base layers reads 0x00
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

# Gaps at the short edges of M1 to M3 on the whole die, by the design rule
# manual's edge lengths, which the flow's deck does not measure
check-short-gaps:
	@mkdir -p build/checks
	$(PYTHON_EXE) scripts/short_gaps.py $(FINAL_GDS) $(DESIGN) build/checks/short_gaps.txt

# Drawn gaps under each rule must fail once each, and gaps that meet their
# rule must pass
check-short-gaps-bad:
	$(PYTHON_EXE) tests/cases/short_gaps_cases.py

# No bend in M4 to M7 on the whole die
check-metal-bends:
	@mkdir -p build/checks
	$(PYTHON_EXE) scripts/metal_bends.py $(FINAL_GDS) $(DESIGN) build/checks/metal_bends.txt

# A strap ending across a narrower pad must fail on each layer, and merged
# rectangles must pass
check-metal-bends-bad:
	$(PYTHON_EXE) tests/cases/metal_bends_cases.py
