# ============================================================================
# route_check.tcl: router markers and unrouted nets after a route
# ============================================================================

# Stops the session when the router's report holds a marker or a signal
# net with two pins or more has no wire.
proc check_route {stage drc_file} {
  if {![file exists $drc_file]} {
    error "$stage: no router report $drc_file"
  }
  set channel [open $drc_file]
  set markers [llength [regexp -all -inline {violation type:} [read $channel]]]
  close $channel

  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
  }
  puts "$stage: $markers markers, [llength $unrouted] unrouted nets"
  if {$markers > 0 || [llength $unrouted] > 0} {
    error "$stage: route ends with $markers markers and [llength $unrouted] unrouted nets [lrange $unrouted 0 9]"
  }
}
