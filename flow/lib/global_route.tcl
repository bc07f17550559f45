# ============================================================================
# global_route.tcl: global route, repair on routed estimates, antennas
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(BLOCK_DIR)/spares.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb
set_propagated_clock [all_clocks]

# Global route
source $::env(FLOW_DIR)/lib/route_layers.tcl
global_route -congestion_report_file $out_dir/grt_congestion.rpt -verbose

# Clock nets
# The tree is balanced at the clock stage, where nets over the slew targets
# are split before any balancing. Splitting them again here put up to two
# levels ahead of whole regions (run record clock_structure), and cloning
# their drivers inside the incremental route stopped the next estimate
# (EST-0104), so global route leaves the tree as it is. The clock slew
# check judges the routed tree.
detailed_placement

# Repair on global route parasitics
# Slew keeps 20% of margin, a 256 ps target. On the first routed block,
# extraction raised the slew of pins above 200 ps by up to 25% over this
# estimate (one pin in 15,670 by 30%), and repair leaves thousands of pins
# just under its target. Setup and hold come next, each repair legalized
# and its nets rerouted.
#
# The margins cover the step to extracted parasitics measured on run
# clean_first. Setup lost up to 5.9 ps there, and hold between registers up
# to 11.3 ps at FF. Input paths lost up to 31.8 ps (scan_in[4] at SS), so
# they get a margin of their own.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 10 -repair_tns 50
repair_timing -hold -hold_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_timing.rpt

# Port hold margin
source $::env(FLOW_DIR)/lib/port_hold.tcl
repair_port_hold grt 35 {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# SRAM input hold margin
# The SRAM clock taps reach into the channels between the SRAMs, and those
# wires came out later at sign-off than estimated here. Hold at an SRAM
# input read -7.0 ps at FF with 15 ps kept (run clean_fourth), so the SRAM
# inputs keep 35 ps, as the input ports do.
set sram_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend sram_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
repair_port_hold grt_sram 35 {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} $sram_inputs

# Antennas
# The ASAP7 technology LEF states no antenna rule, so check_antennas has
# nothing to hold the wires to and no diode is inserted; the check still
# runs, so that a rule added to the LEF would show here.
check_antennas -report_file $out_dir/grt_antennas.rpt

check_placement -verbose
check_revision_cells grt
spare_table grt [spare_plan_total $spare_groups $spare_mix]
write_guides $out_dir/route.guide
write_db $out_dir/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
report_stage grt
