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

# Edited database for the route
# A detailed route of this database would take up the guide of every net
# and reroute the whole block, and in run dev_e1 its rounds ended on
# markers that rerouting the marker nets and every net within 2 um did not
# clear. The changed nets lose their wires here instead, and
# meco_route.tcl routes them alone in a session of its own with every other
# wire held (make rule of 5_3_eco.odb).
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

set route_dir $out_dir/eco
file mkdir $route_dir
set channel [open $route_dir/meco_edits.txt w]
foreach name [dict keys $reroute] {
  puts $channel "net $name"
}
close $channel
write_def $route_dir/6_edit.def

# DEF carries no dont_touch and reads LOCKED cells back as FIRM, so the
# final session sets both again from this list.
set channel [open $route_dir/meco_marks.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst [$inst getName]"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $channel "locked [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel
puts "eco: edited database written to $route_dir for the route of [dict size $reroute] nets"
