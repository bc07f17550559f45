# ============================================================================
# cts.tcl: clock tree, propagated timing and hold repair
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
open_stage $out_dir/3_place.odb
estimate_parasitics -placement

# Tree
source $::env(BLOCK_DIR)/clock.tcl
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets follow the built tree
# The SDC is read again so that at_mean_arrival sees the propagated clocks.
set ::clock_tree_built 1
read_sdc constraints/tdmr_det_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Hold keeps 10 ps of margin for the step from placement estimates to
# extracted parasitics.
repair_timing -setup -repair_tns 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/4_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.txt
report_stage cts
