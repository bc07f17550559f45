# ============================================================================
# route_check_bad.tcl: route check on a marker and a removed wire
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/route_check.tcl
read_db $::env(DB_FILE)

# Routed database, empty report
set report $out_dir/route_check_case.rpt
close [open $report w]
check_route route_check_good $report

# One marker
set channel [open $report w]
puts $channel "violation type: Short"
puts $channel "  srcs: net:case_a net:case_b"
close $channel
if {![catch {check_route route_check_marker $report} message]} {
  error "route_check_marker: a marker passed"
}
puts $message

# One signal wire removed
close [open $report w]
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
check_route route_check_unrouted $report
