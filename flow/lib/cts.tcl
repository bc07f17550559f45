# ============================================================================
# cts.tcl: clock tree, port budgets on the built tree, timing repair
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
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
# Inputs are timed from the mean register arrival with no minimum delay.
# The step to extracted parasitics took 5.2 ps from one of them
# (ring_in_data[28] at FF), more than the 5 ps that global route keeps, so
# input paths keep 20 ps here, added a buffer at a time at the register.
set port_hold_margin 20
set hold_inputs [get_ports {smp_* llr_ready* ring_in_* scan_in*}]
for {set round 0} {$round < 6} {incr round} {
  set short {}
  foreach path [find_timing_paths -from $hold_inputs -path_delay min -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $port_hold_margin] {
    lappend short [get_property $path endpoint]
  }
  puts "cts: port hold round $round, [llength $short] endpoints under $port_hold_margin ps"
  if {![llength $short]} {
    break
  }
  set index 0
  foreach pin $short {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name port_hold_${round}_$index -net_name port_hold_net_${round}_$index
    incr index
  }
  estimate_parasitics -placement
}
detailed_placement
check_placement -verbose
global_connect
write_db $out_dir/4_cts.odb

# Reports
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew.txt
report_clock_latency_spread cts
report_stage cts
