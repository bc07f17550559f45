# ============================================================================
# eco.tcl: timing repair on the routed database, incremental reroute
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
open_stage $out_dir/5_2_route.odb
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/lib/route_layers.tcl

# Routed parasitics
# The SPEF comes from a session of its own (eco_extract.tcl), so the
# router's patches in this session stay intact. Placement estimates are
# made first, so that every net that repair changes is timed on a fresh
# estimate and never on its old extracted wire. Without them, slew buffers
# on the traceback's SRAM write data went unseen by hold repair, and hold
# there fell by 38 ps once routed.
estimate_parasitics -placement
read_spef -corner ss $out_dir/eco_routed.spef
read_spef -corner ff $out_dir/eco_routed.spef
puts [format "eco: routed setup %.1f ps, hold %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Cells and pins before the edits
set block [ord::get_db_block]
proc cell_key {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repairs
global_route -start_incremental
source $::env(BLOCK_DIR)/eco.tcl

# Edits
# Pin swaps change nets without changing a cell, so both are compared.
proc edited_cells {cells_before} {
  set edited {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_key $inst]} {
      lappend edited $inst
    }
  }
  return $edited
}
set rewired {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend rewired $name
  }
}
if {[llength [edited_cells $cells_before]] == 0 && [llength $rewired] == 0
    && [llength [$block getInsts]] == [dict size $cells_before]} {
  global_route -end_incremental
  file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
  puts "eco: nothing to repair, routed database passed on unchanged"
  exit
}

# Legalization of the new and resized cells
# Every unchanged cell is LOCKED, so that only the edited cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
# A net is rerouted when a cell on it is new, resized or moved, when its
# pins changed, or when it has no wire. Hold repair can create a net again
# under its old name with its old pins and no wire.
set reroute {}
set edited_cells [edited_cells $cells_before]
foreach inst $edited_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach name $rewired {
  dict set reroute $name 1
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] >= 2} {
    dict set reroute [$net getName] 1
  }
}
puts "eco: [llength $edited_cells] cells new, resized or moved, [dict size $reroute] nets to reroute"

# Edited cells and rerouted nets, for the record
set channel [open $out_dir/eco_edits.txt w]
foreach inst $edited_cells {
  set box [$inst getBBox]
  puts $channel [format "cell %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
foreach name [dict keys $reroute] {
  puts $channel "net $name"
}
close $channel

# Incremental global route
proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires [dict keys $reroute]
global_route -end_incremental

# A net without guides would be left unrouted. Reconnecting one of its pins
# inside a second incremental round makes the global router take it up.
set unguided {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0} {
    lappend unguided $net
  }
}
if {[llength $unguided] > 0} {
  puts "eco: [llength $unguided] nets without guides, routed again globally"
  global_route -start_incremental
  foreach net $unguided {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental
  foreach net $unguided {
    if {[llength [$net getGuides]] == 0} {
      error "eco: net [$net getName] has no guides"
    }
  }
}

# Detailed route
# The router can stop in pin access (DRT-1231) on a pin of a net that was
# not edited. That net's wire is destroyed as well, and the route is run
# again. The error that the router raises holds only its code, so the
# pins are read from the router's log lines, which are copied into a
# string as they are printed. A pin that fails twice stops the stage.
proc marker_nets {drc_file} {
  set channel [open $drc_file]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set nets $name 1
  }
  close $channel
  return [dict keys $nets]
}

# Signal nets of every cell within a margin of any marker
proc window_nets {drc_file margin_um} {
  set channel [open $drc_file]
  set text [read $channel]
  close $channel
  set margin [ord::microns_to_dbu $margin_um]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
      [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    foreach window $boxes {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] 1
          }
        }
        break
      }
    }
  }
  return [dict keys $nets]
}

set access_failed {}
for {set round 0} {$round <= 2} {incr round} {
  set routed 0
  for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc           $out_dir/eco_drc.rpt \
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
        error "eco: pin $pin has no access point again after its net was rerouted"
      }
      dict set access_failed $pin $attempt
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names pin $pin, which has no net"
      }
      lappend access_nets [[$iterm getNet] getName]
    }
    if {[llength $access_nets] == 0} {
      error "eco: detailed route stopped: $message"
    }
    set access_nets [lsort -unique $access_nets]
    puts "eco: pin access failed on [join [dict keys $access_failed]], nets [join $access_nets], wires destroyed, route run again"
    destroy_wires $access_nets
  }
  if {!$routed} {
    error "eco: detailed route did not finish"
  }

  # Markers left among the rerouted nets
  # A new net in a crowded spot can end on shorts that the router can't
  # clear (run dev_d1: 13 round a hold buffer and a repair buffer's net in
  # west_south). The wires of every net at a marker are destroyed and routed
  # again, and if markers remain, the wires of every cell's nets within
  # 2 um of a marker. In dev_d1 the first alone left the same 13 markers.
  set nets [marker_nets $out_dir/eco_drc.rpt]
  if {![llength $nets] || $round == 2} {
    break
  }
  if {$round == 1} {
    set nets [window_nets $out_dir/eco_drc.rpt 2.0]
  }
  puts "eco: markers on round $round, wires of [llength $nets] nets destroyed ([join [lrange $nets 0 9]]), route run again"
  destroy_wires $nets
}

# Route checks
# A marker or an unrouted net stops the flow here, so that no broken
# database reaches fill.
source $::env(FLOW_DIR)/lib/route_check.tcl
check_route eco $out_dir/eco_drc.rpt
write_db $out_dir/5_3_eco.odb
