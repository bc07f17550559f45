# ============================================================================
# port_hold.tcl: hold margin at the input ports
# ============================================================================

# Inputs are timed from the mean register arrival with no minimum delay, so
# their hold moves with every change of the capturing leaf. Each round puts
# one BUFx2 at every register pin still under the margin whose setup slack
# can pay for it, then runs the given update of the parasitics. With a list
# of endpoints, the paths to those pins are repaired instead.
proc repair_port_hold {stage margin update {endpoints {}}} {
  if {[llength $endpoints]} {
    set select [list -to $endpoints]
  } else {
    set select [list -from [get_ports {smp_* llr_ready* ring_in_* scan_in*}]]
  }
  for {set round 0} {$round < 6} {incr round} {
    # A new path search frees the paths of the last one
    set pins {}
    foreach path [find_timing_paths {*}$select -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      lappend pins [get_property $path endpoint]
    }
    set short {}
    foreach pin $pins {
      set setup [lindex [find_timing_paths -to $pin -path_delay max] 0]
      if {$setup ne "" && [sta::time_sta_ui [get_property $setup slack]] < 50.0} {
        continue
      }
      lappend short $pin
    }
    puts "$stage: port hold round $round, [llength $short] endpoints under $margin ps"
    if {![llength $short]} {
      return
    }
    set index 0
    foreach pin $short {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
        -buffer_name ${stage}_port_hold_${round}_$index -net_name ${stage}_port_hold_net_${round}_$index
      incr index
    }
    uplevel #0 $update
  }
}
