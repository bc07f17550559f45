# ============================================================================
# global_route.tcl: global route, repair on routed estimates, antennas
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
open_stage $out_dir/4_cts.odb
set_propagated_clock [all_clocks]

# Global route
source $::env(FLOW_DIR)/lib/route_layers.tcl
global_route -congestion_report_file $out_dir/grt_congestion.rpt -verbose

# Repair on global route parasitics
# Slew keeps 20% of margin, a 256 ps target. On the first routed block,
# extraction raised the slew of pins above 200 ps by up to 25% over this
# estimate (one pin in 15,670 by 30%), and repair leaves thousands of pins
# just under its target. Setup comes next with 5 ps of margin, since the
# second routed block came out 2.1 ps short at three endpoints that global
# route had met, then hold at both corners with a small margin for the step
# to extracted parasitics; each repair is legalized and its nets rerouted.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 50
repair_timing -hold -hold_margin 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/grt_congestion_timing.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rule, so check_antennas has
# nothing to hold the wires to and no diode is inserted; the check still
# runs, so that a rule added to the LEF would show here.
check_antennas -report_file $out_dir/grt_antennas.rpt

check_placement -verbose
write_guides $out_dir/route.guide
write_db $out_dir/5_1_grt.odb

# Reports
estimate_parasitics -global_routing
report_stage grt
