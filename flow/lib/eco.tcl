# ============================================================================
# eco.tcl: timing repair on the routed database, incremental reroute
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
set ::clock_tree_built 1
open_stage $out_dir/5_3_fill.odb
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/lib/route_layers.tcl

# Routed database first
# extract_parasitics drops the router's patches from the database in
# memory, so the database goes on before any extraction.
write_db $out_dir/5_4_eco.odb

# Extracted parasitics
extract_both_corners $out_dir/eco_before.spef
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: routed setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Edits
# The block's edits are made with the fillers out and the global route
# open, so that every net they touch is rerouted. The router still took
# the whole block up again on the first round (2 million markers at 60% of
# its first pass, stopped there), so edits run only when asked for with
# ECO_EDITS=1; otherwise the stage reports the routed slack and passes the
# database on unchanged.
set edits [expr {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS)}]
if {$edits && ($setup_before < 0 || $hold_before < 0)} {
  remove_fillers
  global_route -start_incremental
  set changed_nets [source $::env(BLOCK_DIR)/eco.tcl]
  foreach net $changed_nets {
    set db_net [[ord::get_db_block] findNet $net]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$db_net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $out_dir/eco_drc.rpt \
    -verbose 1

  source $::env(FLOW_DIR)/lib/filler_cells.tcl
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  write_db $out_dir/5_4_eco.odb
}

# Reports
extract_both_corners $out_dir/eco_after.spef
report_stage eco
