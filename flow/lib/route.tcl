# ============================================================================
# route.tcl: detailed route on M2 to M7
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
open_stage $out_dir/5_1_grt.odb
set_propagated_clock [all_clocks]

# Detailed route
# Guides come from the global route saved with the database, and the
# layers are the global route's, M2 to M7.
source $::env(FLOW_DIR)/lib/route_layers.tcl
detailed_route \
  -output_drc           $out_dir/route_drc.rpt \
  -output_maze          $out_dir/route_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# Antennas
# No antenna rule is stated in the technology LEF, so there is nothing to
# repair; the check is kept for the record.
check_antennas -report_file $out_dir/route_antennas.rpt

if {![design_is_routed]} {
  error "route: unrouted nets remain"
}
write_db $out_dir/5_2_route.odb
