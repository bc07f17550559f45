# ============================================================================
# meco_route.tcl: reroute of changed nets on a routed database
# ============================================================================

source $::env(FLOW_DIR)/lib/route_check.tcl

proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Closes the incremental global route that the caller opened before its
# edits, then routes the named nets in detail and checks the result.
proc reroute_nets {stage names drc_file} {
  set block [ord::get_db_block]
  destroy_wires $names
  set routed_names {}
  foreach name $names {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend routed_names $name
    }
  }
  global_route -end_incremental

  # Nets left without guides
  # Reconnecting one pin inside a second incremental round makes the
  # global router take such a net up.
  set unguided {}
  foreach name $routed_names {
    set net [$block findNet $name]
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  if {[llength $unguided] > 0} {
    puts "$stage: [llength $unguided] nets without guides, routed again globally"
    global_route -start_incremental
    foreach net $unguided {
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    foreach net $unguided {
      if {[llength [$net getGuides]] == 0} {
        error "$stage: net [$net getName] has no guides"
      }
    }
  }

  # Detailed route
  # A pin of an untouched net can fail pin access (DRT-1231). Its net's
  # wire is destroyed too and the route runs again. The raised error holds
  # only the code, so the pins are read from the router's log, copied into
  # a string as it prints. A pin that fails twice stops the stage.
  set routed 0
  set access_failed {}
  for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc           $drc_file \
        -drc_report_iter_step 1 \
        -verbose 1
    } message]
    set route_log [utl::teeStringEnd]
    if {!$failed} {
      set routed 1
      continue
    }
    set access_nets {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
      if {[dict exists $access_failed $pin]} {
        error "$stage: pin $pin has no access point again after its net was rerouted"
      }
      dict set access_failed $pin $attempt
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$stage: DRT-1231 names pin $pin, which has no net"
      }
      lappend access_nets [[$iterm getNet] getName]
    }
    if {[llength $access_nets] == 0} {
      error "$stage: detailed route stopped: $message"
    }
    set access_nets [lsort -unique $access_nets]
    puts "$stage: pin access failed on [join [dict keys $access_failed]], nets [join $access_nets], wires destroyed, route run again"
    destroy_wires $access_nets
  }
  if {!$routed} {
    error "$stage: detailed route did not finish"
  }
  check_route $stage $drc_file
}
