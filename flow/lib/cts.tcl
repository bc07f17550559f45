# ============================================================================
# cts.tcl: clock tree, port budgets on the built tree, timing repair
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/clock_leaves.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(BLOCK_DIR)/spares.tcl
open_stage $out_dir/3_place.odb
estimate_parasitics -placement

# Tree
source $::env(BLOCK_DIR)/clock.tcl
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency_spread cts_tree

# Scan chains in clock order
scan_order_by_clock 8
estimate_parasitics -placement

# Port budgets follow the built tree
# The SDC is read again with the tree built, so that at_mean_arrival gives
# each port delay a reference register at the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/tdmr_det_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Setup at SS first, then hold at SS and FF. Hold keeps 10 ps of margin
# for the step from placement estimates to extracted parasitics.
repair_timing -setup -repair_tns 50
repair_timing -hold -hold_margin 10

# Port hold margin
# Input paths keep 20 ps here, and global route adds its own margin.
source $::env(FLOW_DIR)/lib/port_hold.tcl
repair_port_hold cts 20 {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect
check_revision_cells cts
spare_table cts [spare_plan_total $spare_groups $spare_mix]
write_db $out_dir/4_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.txt
report_clock_latency_spread cts
report_stage cts
