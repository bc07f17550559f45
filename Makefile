# ============================================================================
# Makefile: tdmr_det synthesis, layout stages and checks
# ============================================================================

DESIGN    := tdmr_det
BUILD     ?= build/$(DESIGN)
PLATFORM  ?= build/platform
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PYTHON    ?= python3
SIGNOFF   := signoff/$(DESIGN).toml

export FLOW_DIR     := flow
export BLOCK_DIR    := flow/$(DESIGN)
export PLATFORM_DIR := $(PLATFORM)
export OUT_DIR      := $(BUILD)
export RTL_FILES

COMMON      := flow/lib/open.tcl flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
KIT_FILES   := $(addprefix $(FLOW_HOME)/platforms/asap7/, lef/asap7_tech_1x_201209.lef \
                 openRoad/make_tracks.tcl setRC.tcl KLayout/asap7.lyt)

.PHONY: all platform synth floorplan global place cts ci flow-ci check check-floorplan \
        check-floorplan-bad early feeds clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and changes only when they do,
# so a stage reruns on changed content, never on a newer date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(PLATFORM)/inputs.sha: FORCE
	$(call stamp,flow/stack/cut_stack.tcl $(KIT_FILES))

$(BUILD)/synth.sha: FORCE $(PLATFORM)/inputs.sha
	$(call stamp,$(RTL_FILES) flow/lib/synth.tcl flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl $(PLATFORM)/inputs.sha,$(RTL_FILES))

$(BUILD)/floorplan.sha: FORCE $(BUILD)/1_synth.v
	$(call stamp,$(BUILD)/1_synth.v $(COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl \
	  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/power.tcl $(CONSTRAINTS) $(PLATFORM)/inputs.sha)

$(BUILD)/global.sha: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(COMMON) flow/lib/global_place.tcl flow/lib/scan.tcl $(CONSTRAINTS))

$(BUILD)/place.sha: FORCE $(BUILD)/3_1_global.odb
	$(call stamp,$(BUILD)/3_1_global.odb $(COMMON) flow/lib/place.tcl flow/lib/report.tcl \
	  flow/lib/route_layers.tcl $(CONSTRAINTS))

$(BUILD)/cts.sha: FORCE $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb $(COMMON) flow/lib/cts.tcl flow/lib/report.tcl \
	  flow/$(DESIGN)/clock.tcl $(CONSTRAINTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

platform: $(PLATFORM)/asap7_tech_7m.lef
$(PLATFORM)/asap7_tech_7m.lef: $(PLATFORM)/inputs.sha
	tclsh flow/stack/cut_stack.tcl $(PLATFORM)

synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: $(BUILD)/synth.sha $(PLATFORM)/asap7_tech_7m.lef
	yosys -c flow/lib/synth.tcl > $(BUILD)/1_synth.log 2>&1 || { tail -20 $(BUILD)/1_synth.log; exit 1; }
	cat $(BUILD)/synth_cells.txt

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.sha
	openroad -no_init -exit flow/lib/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1

global: $(BUILD)/3_1_global.odb
$(BUILD)/3_1_global.odb: $(BUILD)/global.sha
	openroad -no_init -exit flow/lib/global_place.tcl > $(BUILD)/3_1_global.log 2>&1

place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/place.sha
	openroad -no_init -exit flow/lib/place.tcl > $(BUILD)/3_place.log 2>&1

cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/cts.sha
	openroad -no_init -exit flow/lib/cts.tcl > $(BUILD)/4_cts.log 2>&1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Constraints, macros and supplies on the globally placed design
check: $(BUILD)/3_1_global.odb
	DB_FILE=$(BUILD)/3_1_global.odb openroad -no_init -exit flow/lib/check.tcl > $(BUILD)/check.log 2>&1 \
	  || { grep -E "CHECK FAIL|check:" $(BUILD)/check.log; exit 1; }
	@grep "check:" $(BUILD)/check.log

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_1_global.odb
	DB_FILE=$(BUILD)/3_1_global.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan.log 2>&1 || { grep -E "FAIL|check_floorplan:" $(BUILD)/check_floorplan.log; exit 1; }
	@grep "check_floorplan:" $(BUILD)/check_floorplan.log

# The same check on a deliberately broken floorplan must fail
check-floorplan-bad: $(BUILD)/3_1_global.odb
	@if DB_FILE=$(BUILD)/3_1_global.odb CASE_FILE=tests/cases/floorplan_bad.tcl \
	    openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken floorplan"; exit 1; \
	fi
	@grep -c "FLOORPLAN FAIL" $(BUILD)/check_floorplan_bad.log | xargs echo "check_floorplan: broken floorplan rejected, failures:"

# Constraints and taps before routing
early: $(BUILD)/3_1_global.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_1_global.odb

flow-ci: check check-floorplan check-floorplan-bad

ci:
	signoff run $(SIGNOFF) --only lock,design,bench
	$(MAKE) flow-ci
	$(MAKE) early

# ----------------------------------------------------------------------------
# Hand-off pieces
# ----------------------------------------------------------------------------

# Supply feed points for the sign-off drop analysis, written by the grid
feeds: $(BUILD)/2_floorplan.odb
	@cat $(BUILD)/power_sources.toml

clean:
	rm -rf $(BUILD)

FORCE:
