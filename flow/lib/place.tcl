# ============================================================================
# place.tcl: electrical and timing repair, legal placement
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(BLOCK_DIR)/spares.tcl
open_stage $out_dir/3_1_global.odb

# Repair
estimate_parasitics -placement
repair_design
repair_timing -setup -sequence unbuffer,sizeup,swap,vt_swap,buffer -repair_tns 20

# Legal placement
# Repair buffers on the shared SRAM write buses gather in the pin channels,
# which macros enclose on three sides, so cells may move up to 60 um to leave.
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
check_revision_cells place
spare_table place [spare_plan_total $spare_groups $spare_mix]
write_db $out_dir/3_place.odb

# Reports
estimate_parasitics -placement
report_stage place

# Congestion estimate
# Global routing here only measures overflow; its result is not kept.
source $::env(FLOW_DIR)/lib/route_layers.tcl
global_route -allow_congestion -verbose -congestion_report_file $out_dir/place_congestion.rpt
