# ============================================================================
# Makefile: tdmr_det synthesis, layout stages and checks
# ============================================================================

DESIGN    := tdmr_det
BUILD     ?= build/$(DESIGN)
PLATFORM  ?= build/platform
RTL_FILES ?= $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PYTHON    ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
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

.PHONY: all platform synth floorplan global place cts grt route fill eco final gds views signoff feeds-match own-checks picture \
        ci flow-ci check check-floorplan check-floorplan-bad early feeds soft-window clean FORCE

all: gds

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

$(BUILD)/grt.sha: FORCE $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb $(COMMON) flow/lib/global_route.tcl flow/lib/report.tcl \
	  flow/lib/route_layers.tcl $(CONSTRAINTS))

$(BUILD)/route.sha: FORCE $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb $(COMMON) flow/lib/route.tcl flow/lib/route_layers.tcl)

$(BUILD)/fill.sha: FORCE $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(COMMON) flow/lib/fill.tcl flow/lib/filler_cells.tcl)

$(BUILD)/eco.sha: FORCE $(BUILD)/5_3_fill.odb
	$(call stamp,$(BUILD)/5_3_fill.odb $(COMMON) flow/lib/eco.tcl flow/lib/filler_cells.tcl flow/lib/report.tcl flow/lib/extract.tcl \
	  flow/$(DESIGN)/eco.tcl flow/lib/route_layers.tcl $(CONSTRAINTS))

$(BUILD)/final.sha: FORCE $(BUILD)/5_4_eco.odb
	$(call stamp,$(BUILD)/5_4_eco.odb $(COMMON) flow/lib/final.tcl flow/lib/report.tcl flow/lib/extract.tcl \
	  $(CONSTRAINTS))

$(BUILD)/gds.sha: FORCE $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.def flow/lib/stream.py $(PLATFORM)/inputs.sha)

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

grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha
	openroad -no_init -exit flow/lib/global_route.tcl > $(BUILD)/5_1_grt.log 2>&1

route: $(BUILD)/5_2_route.odb
$(BUILD)/5_2_route.odb: $(BUILD)/route.sha
	openroad -no_init -exit flow/lib/route.tcl > $(BUILD)/5_2_route.log 2>&1

fill: $(BUILD)/5_3_fill.odb
$(BUILD)/5_3_fill.odb: $(BUILD)/fill.sha
	openroad -no_init -exit flow/lib/fill.tcl > $(BUILD)/5_3_fill.log 2>&1

# ECO_EDITS=1 lets the ECO stage repair and reroute; by default it reports
ECO_EDITS ?= 0
eco: $(BUILD)/5_4_eco.odb
$(BUILD)/5_4_eco.odb: $(BUILD)/eco.sha
	ECO_EDITS=$(ECO_EDITS) openroad -no_init -exit flow/lib/eco.tcl > $(BUILD)/5_4_eco.log 2>&1

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(BUILD)/final.sha
	openroad -no_init -exit flow/lib/final.tcl > $(BUILD)/6_final.log 2>&1

# Cell layouts of every threshold voltage in use, and the LEFs of the stack
CELL_GDS := $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES = $(PLATFORM)/asap7_tech_7m.lef \
            $(foreach vt,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
MACROS   := fakeram7_256x32 fakeram7_128x64 fakeram7_64x256

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/gds.sha
	$(PYTHON_EXE) flow/lib/stream.py $(BUILD)/6_final.def $@ $(PLATFORM)/asap7.lyt --top $(DESIGN) \
	  --lef $(LEF_FILES) --cells $(CELL_GDS) > $(BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/6_final_gds.log; exit 1; }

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
	@grep -q "FLOORPLAN FAIL outline" $(BUILD)/check_floorplan_bad.log \
	  || { echo "check_floorplan: the broken floorplan was not judged"; tail -5 $(BUILD)/check_floorplan_bad.log; exit 1; }
	@grep -c "FLOORPLAN FAIL" $(BUILD)/check_floorplan_bad.log | xargs echo "check_floorplan: broken floorplan rejected, failures:"

# Constraints and taps before routing
early: $(BUILD)/3_1_global.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_1_global.odb

flow-ci: check check-floorplan check-floorplan-bad

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) check-record-width check-x check-gds-layers-bad
	$(MAKE) flow-ci
	$(MAKE) early

# LLR change against the merge window length, on the reference model
SOFT_WINDOW ?= build/soft_window
soft-window:
	@mkdir -p $(SOFT_WINDOW)
	verilator --binary -Wno-lint -Wno-style -O2 -j 2 --top-module soft_window --Mdir $(SOFT_WINDOW)/obj \
	  rtl/tdmr_pkg.sv model/tdmr_ref.sv model/soft_window.sv -o soft_window > $(SOFT_WINDOW)/build.log 2>&1 \
	  || { tail -20 $(SOFT_WINDOW)/build.log; exit 1; }
	$(SOFT_WINDOW)/obj/soft_window | tee $(SOFT_WINDOW)/soft_window.log | grep -E "settles|depth|released"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off run on the final layout, then the project's own checks.
# Both always run, and the target fails if either fails.
include scripts/checks.mk

signoff: gds feeds-match
	@status=0; \
	signoff run $(SIGNOFF) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The feed points in the sign-off configuration are those the grid wrote
feeds-match: $(BUILD)/2_floorplan.odb
	@grep "^sources\." $(BUILD)/power_sources.toml | while read -r line; do \
	  grep -qxF "$$line" $(SIGNOFF) || { echo "feeds: $(SIGNOFF) lacks $${line%% =*} as the grid wrote it"; exit 1; }; \
	done

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off pieces
# ----------------------------------------------------------------------------

# Layout picture of the routed block for the README
picture: $(BUILD)/6_final.gds
	$(PYTHON_EXE) flow/lib/picture.py $(BUILD)/6_final.gds doc/layout.png

# Supply feed points for the sign-off drop analysis, written by the grid
feeds: $(BUILD)/2_floorplan.odb
	@cat $(BUILD)/power_sources.toml


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_LIBS    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib)

$(BUILD)/views.sha: FORCE $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl \
	  flow/lib/views_corner.tcl $(CONSTRAINTS) $(PLATFORM)/inputs.sha)

$(BUILD)/handoff.sha: FORCE $(BUILD)/6_final.gds $(BUILD)/views.sha
	$(call stamp,$(BUILD)/6_final.gds $(BUILD)/views.sha flow/lib/views.tcl flow/stack/cut_stack.tcl)

# One corner a session, each with its own extraction and timing model;
# make -j3 views writes the three side by side.
$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/views.sha
	@mkdir -p $(VIEWS)
	VIEW_CORNER=$* openroad -no_init -exit flow/lib/views_corner.tcl > $(BUILD)/views_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/views_$*.log; exit 1; }

views: $(VIEWS)/check.txt
$(VIEWS)/check.txt: $(BUILD)/handoff.sha $(VIEW_LIBS)
	@rm -f $@
	openroad -no_init -exit flow/lib/views.tcl > $(BUILD)/views.log 2>&1 \
	  || { grep "views:" $(BUILD)/views.log; exit 1; }
	@cat $@

clean:
	rm -rf $(BUILD)

FORCE:
