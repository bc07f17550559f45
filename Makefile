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
SETTINGS  := signoff/$(DESIGN).settings.toml

export FLOW_DIR     := flow
export BLOCK_DIR    := flow/$(DESIGN)
export PLATFORM_DIR := $(PLATFORM)
export OUT_DIR      := $(BUILD)
export RTL_FILES

COMMON      := flow/lib/open.tcl flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl
CONSTRAINTS := $(wildcard constraints/*.sdc)
SPARES      := flow/lib/spares.tcl flow/$(DESIGN)/spares.tcl
KIT_FILES   := $(addprefix $(FLOW_HOME)/platforms/asap7/, lef/asap7_tech_1x_201209.lef \
                 openRoad/make_tracks.tcl setRC.tcl KLayout/asap7.lyt)

.PHONY: all platform synth floorplan global place cts grt route eco fill final gds views signoff feeds-match own-checks picture clock-picture spares-picture \
        ci flow-ci check check-floorplan check-floorplan-bad check-route-bad early feeds soft-window clean FORCE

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
	$(call stamp,$(BUILD)/1_synth.v $(COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl $(SPARES) \
	  flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/power.tcl $(CONSTRAINTS) $(PLATFORM)/inputs.sha)

$(BUILD)/global.sha: FORCE $(BUILD)/2_floorplan.odb
	$(call stamp,$(BUILD)/2_floorplan.odb $(COMMON) flow/lib/global_place.tcl flow/lib/scan.tcl $(SPARES) $(CONSTRAINTS))

$(BUILD)/place.sha: FORCE $(BUILD)/3_1_global.odb
	$(call stamp,$(BUILD)/3_1_global.odb $(COMMON) flow/lib/place.tcl flow/lib/report.tcl \
	  flow/lib/route_layers.tcl $(SPARES) $(CONSTRAINTS))

$(BUILD)/cts.sha: FORCE $(BUILD)/3_place.odb
	$(call stamp,$(BUILD)/3_place.odb $(COMMON) flow/lib/cts.tcl flow/lib/port_hold.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/lib/clock_leaves.tcl \
	  flow/$(DESIGN)/clock.tcl $(SPARES) $(CONSTRAINTS))

$(BUILD)/grt.sha: FORCE $(BUILD)/4_cts.odb
	$(call stamp,$(BUILD)/4_cts.odb $(COMMON) flow/lib/global_route.tcl flow/lib/port_hold.tcl flow/lib/report.tcl \
	  flow/lib/route_layers.tcl $(SPARES) $(CONSTRAINTS))

$(BUILD)/route.sha: FORCE $(BUILD)/5_1_grt.odb
	$(call stamp,$(BUILD)/5_1_grt.odb $(COMMON) flow/lib/route.tcl flow/lib/route_layers.tcl)

$(BUILD)/eco.sha: FORCE $(BUILD)/5_2_route.odb
	$(call stamp,$(BUILD)/5_2_route.odb $(COMMON) flow/lib/eco_extract.tcl flow/lib/eco.tcl flow/lib/route_check.tcl \
	  flow/lib/meco_route.tcl flow/lib/meco_final.tcl scripts/meco_splice.py \
	  flow/$(DESIGN)/eco.tcl flow/lib/route_layers.tcl $(CONSTRAINTS))

$(BUILD)/fill.sha: FORCE $(BUILD)/5_3_eco.odb
	$(call stamp,$(BUILD)/5_3_eco.odb $(COMMON) flow/lib/fill.tcl flow/lib/filler_cells.tcl)

$(BUILD)/final.sha: FORCE $(BUILD)/5_4_fill.odb
	$(call stamp,$(BUILD)/5_4_fill.odb $(COMMON) flow/lib/final.tcl flow/lib/report.tcl flow/lib/extract.tcl \
	  $(SPARES) $(CONSTRAINTS))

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

# Repair on the routed parasitics, extracted in a session of their own.
# When repair edits the block, the changed nets are routed alone with every
# other wire held, in rounds that free a held net named by a marker (at most
# five), and spliced back into the edited DEF. A database passed on
# unchanged is touched, so that it is newer than its stamp.
ECO_DIR := $(BUILD)/eco

eco: $(BUILD)/5_3_eco.odb
$(BUILD)/5_3_eco.odb: $(BUILD)/eco.sha
	openroad -no_init -exit flow/lib/eco_extract.tcl > $(BUILD)/5_3_eco_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/5_3_eco_extract.log; exit 1; }
	rm -rf $(ECO_DIR) $@
	openroad -no_init -exit flow/lib/eco.tcl > $(BUILD)/5_3_eco.log 2>&1 || { tail -20 $(BUILD)/5_3_eco.log; exit 1; }
	@grep "^eco:" $(BUILD)/5_3_eco.log
	@if [ -f $(ECO_DIR)/6_edit.def ]; then \
	  for round in 1 2 3 4 5; do \
	    OUT_DIR=$(ECO_DIR) openroad -no_init -exit flow/lib/meco_route.tcl > $(ECO_DIR)/route_$$round.log 2>&1 \
	      || { tail -20 $(ECO_DIR)/route_$$round.log; exit 1; }; \
	    grep "^meco_route:" $(ECO_DIR)/route_$$round.log; \
	    grep -q "^meco_route: .* freed for the next round" $(ECO_DIR)/route_$$round.log || break; \
	  done; \
	  $(PYTHON) scripts/meco_splice.py $(ECO_DIR)/6_edit.def $(ECO_DIR)/6_route.def $(ECO_DIR)/meco_routed.txt \
	    $(ECO_DIR)/6_final.def || exit 1; \
	  OUT_DIR=$(ECO_DIR) openroad -no_init -exit flow/lib/meco_final.tcl > $(ECO_DIR)/final.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/final.log; exit 1; }; \
	  grep "^meco" $(ECO_DIR)/final.log; \
	  cp $(ECO_DIR)/6_final.odb $@; \
	fi
	@test -f $@ || { echo "eco: no database written"; exit 1; }
	@touch $@

fill: $(BUILD)/5_4_fill.odb
$(BUILD)/5_4_fill.odb: $(BUILD)/fill.sha
	openroad -no_init -exit flow/lib/fill.tcl > $(BUILD)/5_4_fill.log 2>&1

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

# The route check of the ECO stage must reject a marker and a removed wire
check-route-bad: $(BUILD)/5_2_route.odb
	@if DB_FILE=$< openroad -no_init -exit -threads 2 tests/cases/route_check_bad.tcl \
	    > $(BUILD)/route_check_bad.log 2>&1; then \
	  echo "route_check: a database with a removed wire passed"; exit 1; \
	fi
	@grep -q "route_check_good: 0 markers, 0 unrouted nets" $(BUILD)/route_check_bad.log \
	  && grep -q "route_check_marker: route ends with 1 markers" $(BUILD)/route_check_bad.log \
	  && grep -q "route_check_unrouted: route ends with 0 markers and 1 unrouted" $(BUILD)/route_check_bad.log \
	  || { echo "route_check: the bad cases were not judged"; tail -5 $(BUILD)/route_check_bad.log; exit 1; }
	@echo "route_check: marker and removed wire rejected, routed database passed"

# Constraints and taps before routing
early: $(BUILD)/3_1_global.odb
	signoff run $(SIGNOFF) --early $(BUILD)/3_1_global.odb

flow-ci: check check-floorplan check-floorplan-bad

ci:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants
	$(MAKE) -j 3 --output-sync=target check-cmd-lost-mutants check-cmd-lost-mutants-bad flow-ci
	$(MAKE) check-record-width check-gds-layers-bad check-short-gaps-bad check-metal-bends-bad
	$(MAKE) check-x
	$(MAKE) check-spares check-spares-bad SPARES_DB=$(BUILD)/3_1_global.odb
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
include scripts/mutants.mk

# RECORD=1 renews runs/signoff.csv from this run, after a change that moves
# the main figures
signoff: gds feeds-match
	@status=0; \
	signoff run $(SIGNOFF) $(if $(RECORD),--record) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# The feed points in the sign-off configuration are those the grid wrote
feeds-match: $(BUILD)/2_floorplan.odb
	@grep "^sources\." $(BUILD)/power_sources.toml | while read -r line; do \
	  grep -qxF "$$line" $(SETTINGS) || { echo "feeds: $(SETTINGS) lacks $${line%% =*} as the grid wrote it"; exit 1; }; \
	done

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off pieces
# ----------------------------------------------------------------------------

# Picture of the routed block for the README: units, SRAMs and pin sides
picture: $(BUILD)/6_final.odb
	DB_FILE=$(BUILD)/6_final.odb SVG_FILE=$(BUILD)/layout.svg \
	  openroad -no_init -exit flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	grep "^PASS picture" $(BUILD)/picture.log
	convert $(BUILD)/layout.svg -resize 1000x -colors 32 PNG8:doc/layout.png

# Clock tree picture after the clock stage, for the run records
clock-picture: $(BUILD)/4_cts.odb
	DB_FILE=$(BUILD)/4_cts.odb SVG_FILE=$(BUILD)/clock_tree.svg \
	  openroad -no_init -exit -threads 2 scripts/clock_tree_picture.tcl > $(BUILD)/clock_tree.log 2>&1 \
	  || { tail -5 $(BUILD)/clock_tree.log; exit 1; }
	grep "^PASS clock_tree_picture" $(BUILD)/clock_tree.log
	convert -density 96 $(BUILD)/clock_tree.svg -resize 1400x -colors 64 PNG8:runs/clock_tree.png

# Spare groups and their reach, for the run records
SPARES_PICTURE_DB ?= $(BUILD)/4_cts.odb
spares-picture: $(SPARES_PICTURE_DB)
	DB_FILE=$(SPARES_PICTURE_DB) PLAN_FILE=flow/$(DESIGN)/spares.tcl SETUP_FILE=flow/$(DESIGN)/setup.tcl \
	  SVG_FILE=$(BUILD)/spares.svg \
	  openroad -no_init -exit -threads 2 scripts/spares_picture.tcl > $(BUILD)/spares_picture.log 2>&1 \
	  || { tail -5 $(BUILD)/spares_picture.log; exit 1; }
	grep "^PASS spares_picture" $(BUILD)/spares_picture.log
	convert $(BUILD)/spares.svg -resize 1200x -colors 32 PNG8:runs/spare_cells.png

# Supply feed points for the sign-off drop analysis, written by the grid
feeds: $(BUILD)/2_floorplan.odb
	@cat $(BUILD)/power_sources.toml


# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS        := $(BUILD)/views
VIEW_CHECKS  := $(BUILD)/views_check
VIEW_THREADS ?= 2
VIEW_CORNERS := ss ff
VIEW_MODES   := func shift
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDCS    := $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc)
VIEW_FILES   := $(VIEWS)/$(DESIGN).lef $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS)

$(BUILD)/views.sha: FORCE $(BUILD)/6_final.odb
	$(call stamp,$(BUILD)/6_final.odb flow/lib/platform.tcl flow/$(DESIGN)/setup.tcl \
	  flow/lib/views_corner.tcl flow/lib/gate_liberty.tcl $(CONSTRAINTS) $(PLATFORM)/inputs.sha)

$(BUILD)/handoff.sha: FORCE $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	$(call stamp,$(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/lib/views.tcl flow/stack/cut_stack.tcl)

# One corner and mode a session (job, corner, mode)
define view_session
	@mkdir -p $(VIEWS)
	VIEW_JOB=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) THREADS=$(VIEW_THREADS) openroad -no_init -exit \
	  flow/lib/views_corner.tcl > $(BUILD)/views_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/views_$(1)_$(2)_$(3).log; exit 1; }
endef

$(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/views.sha
	$(call view_session,spef,$*,func)

$(VIEWS)/$(DESIGN)_func_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	$(call view_session,model,$*,func)

$(VIEWS)/$(DESIGN)_shift_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	$(call view_session,model,$*,shift)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_ss.spef
	$(call view_session,sdc,ss,$*)

# Abstract, netlists, GDS and stack script
$(VIEWS)/$(DESIGN).lef: $(BUILD)/handoff.sha
	@mkdir -p $(VIEWS)
	THREADS=$(VIEW_THREADS) openroad -no_init -exit flow/lib/views.tcl > $(BUILD)/views.log 2>&1 \
	  || { tail -20 $(BUILD)/views.log; exit 1; }

views: $(VIEW_FILES) views-check

# ----------------------------------------------------------------------------
# View checks
# ----------------------------------------------------------------------------

# Each check has a bad input in tests/cases/ that it must reject for the
# reason named in EXPECT_FAIL.
VIEW_CHECK  := scripts/run_view_check.sh
VIEW_OR     := openroad -no_init -exit -threads $(VIEW_THREADS)
VIEW_STA    := sta -no_init -no_splash -exit
VIEW_FLAT   := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECKS)/flat_$(mode)_$(corner).txt))

.PHONY: views-check views-check-bad views-pins views-trial views-timing views-feeds views-sdc views-gds \
        views-pins-bad views-trial-bad views-timing-bad views-feeds-bad views-sdc-bad

views-check: views-pins views-trial views-timing views-feeds views-sdc views-gds
views-check-bad: views-pins-bad views-trial-bad views-timing-bad views-feeds-bad views-sdc-bad

OWN_CHECKS += views-check views-check-bad check-route-bad

# Abstract pins against their edges, layers and tracks
views-pins: $(VIEWS)/$(DESIGN).lef
	DB_FILE=$(BUILD)/6_final.odb LEF_FILE=$< \
	  $(VIEW_CHECK) views_pins $(VIEW_CHECKS)/pins.log $(VIEW_OR) scripts/views_pins.tcl
views-pins-bad: $(VIEWS)/$(DESIGN).lef
	DB_FILE=$(BUILD)/6_final.odb LEF_FILE=$< CASE_FILE=tests/cases/views_pins_bad.tcl EXPECT_FAIL="pin det_clk" \
	  $(VIEW_CHECK) views_pins $(VIEW_CHECKS)/pins_bad.log $(VIEW_OR) scripts/views_pins.tcl

# Abstract placed twice in a test outline
views-trial: $(VIEWS)/$(DESIGN).lef
	LEF_FILE=$< $(VIEW_CHECK) views_trial $(VIEW_CHECKS)/trial.log $(VIEW_OR) scripts/views_trial.tcl
views-trial-bad: $(VIEWS)/$(DESIGN).lef
	LEF_FILE=$< CASE_FILE=tests/cases/views_trial_bad.tcl EXPECT_FAIL="unreachable" \
	  $(VIEW_CHECK) views_trial $(VIEW_CHECKS)/trial_bad.log $(VIEW_OR) scripts/views_trial.tcl

# Static timing of the netlist and SPEF, then each model against it
$(VIEW_CHECKS)/flat_%.txt: $(VIEW_FILES) scripts/views_flat.tcl scripts/views_ports.tcl flow/lib/gate_liberty.tcl
	VIEWS_DIR=$(VIEWS) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) TABLE_FILE=$@.new \
	  $(VIEW_CHECK) views_flat $(VIEW_CHECKS)/flat_$*.log $(VIEW_STA) scripts/views_flat.tcl
	@mv $@.new $@
views-timing: $(VIEW_FLAT)
	@status=0; for table in $^; do \
	  run=$$(basename $$table .txt); \
	  VIEWS_DIR=$(VIEWS) VIEW_MODE=$$(echo $$run | cut -d_ -f2) VIEW_CORNER=$$(echo $$run | cut -d_ -f3) \
	  TABLE_FILE=$$table $(VIEW_CHECK) views_model $(VIEW_CHECKS)/model_$${run#flat_}.log \
	    $(VIEW_STA) scripts/views_model.tcl || status=1; \
	done; exit $$status
views-timing-bad: $(VIEW_CHECKS)/flat_shift_ss.txt
	VIEWS_DIR=$(VIEWS) VIEW_MODE=shift VIEW_CORNER=ss TABLE_FILE=$< CASE_FILE=tests/cases/views_model_bad.tcl \
	  EXPECT_FAIL="llr_data[5]" $(VIEW_CHECK) views_model $(VIEW_CHECKS)/model_bad.log $(VIEW_STA) scripts/views_model.tcl

# Feed pattern of the integration notes against the M7 straps
views-feeds: $(BUILD)/6_final.odb
	DB_FILE=$< NOTES_FILE=doc/integration.rst SOURCES_FILE=$(SETTINGS) \
	  $(VIEW_CHECK) feed_points $(VIEW_CHECKS)/feeds.log $(VIEW_OR) scripts/feed_points.tcl
views-feeds-bad: $(BUILD)/6_final.odb
	DB_FILE=$< NOTES_FILE=tests/cases/feed_points_shifted.rst SOURCES_FILE=$(SETTINGS) EXPECT_FAIL="VSS" \
	  $(VIEW_CHECK) feed_points $(VIEW_CHECKS)/feeds_bad.log $(VIEW_OR) scripts/feed_points.tcl

# Each SDC stands alone and reads cleanly on the hand-off netlist
views-sdc: $(VIEW_SDCS) $(VIEWS)/$(DESIGN).lef
	@status=0; for mode in $(VIEW_MODES); do \
	  VIEWS_DIR=$(VIEWS) VIEW_MODE=$$mode SDC_FILE=$(VIEWS)/$(DESIGN)_$$mode.sdc \
	    $(VIEW_CHECK) views_sdc $(VIEW_CHECKS)/sdc_$$mode.log $(VIEW_STA) scripts/views_sdc.tcl || status=1; \
	done; exit $$status
views-sdc-bad: $(VIEWS)/$(DESIGN).lef
	VIEWS_DIR=$(VIEWS) VIEW_MODE=func SDC_FILE=tests/cases/views_sdc_outside.sdc EXPECT_FAIL="source" \
	  $(VIEW_CHECK) views_sdc $(VIEW_CHECKS)/sdc_bad.log $(VIEW_STA) scripts/views_sdc.tcl
	VIEWS_DIR=$(VIEWS) VIEW_MODE=shift SDC_FILE=tests/cases/views_sdc_shift_held.sdc EXPECT_FAIL="scan_en is held" \
	  $(VIEW_CHECK) views_sdc $(VIEW_CHECKS)/sdc_held_bad.log $(VIEW_STA) scripts/views_sdc.tcl

# Layers of the hand-off GDS (its own negative test runs in CI)
views-gds: $(VIEWS)/$(DESIGN).lef
	$(PYTHON_EXE) scripts/gds_layers.py $(VIEWS)/$(DESIGN).gds

clean:
	rm -rf $(BUILD)

FORCE:
