# ============================================================================
# views.tcl: abstract, netlists and constraints for hand-off
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set out_dir   $::env(OUT_DIR)
set views_dir $out_dir/views
file mkdir $views_dir
set_thread_count 4

suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Abstract
# write_abstract_lef also obstructs the threshold-voltage implant layers.
# The SoC routes on metal only, so the obstructions keep the routing and cut
# layers alone.
set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.raw
set channel [open $lef_file.raw r]
set raw_lines [split [read $channel] "\n"]
close $channel
set kept     {}
set skipping 0
set in_obs   0
foreach line $raw_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set skipping [expr {[[$tech findLayer $name] getType] ni {ROUTING CUT}}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set channel [open $lef_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel
file delete $lef_file.raw

# Netlists
# The plain netlist leaves out the cells without signal pins (taps, fill and
# decaps). The physical one keeps them, with supply pins, for LVS.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set physical_cells {}
dict for {name master} $masters {
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {!$signal_pins} {
    lappend physical_cells $name
  }
}
write_verilog -remove_cells $physical_cells $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_physical.v

# Constraints
# The functional mode is written out resolved at the setup corner, so its
# port budgets name the reference registers that sign-off finds there.
read_spef $views_dir/${design}_ss.spef
set ::clock_tree_built 1
read_sdc constraints/tdmr_det_func.sdc
write_sdc -no_timestamp $views_dir/${design}_func.sdc

# Layout and stack
# The GDS stays where the flow streams it; the views folder links to it.
file copy -force $::env(FLOW_DIR)/stack/cut_stack.tcl $views_dir/cut_stack.tcl
file delete $views_dir/$design.gds
exec ln -s ../6_final.gds $views_dir/$design.gds

# ============================================================================
# Check
# ============================================================================

set failures {}
set report   {}

# Files
set corners    {ss tt ff}
set view_files [list $design.lef $design.v ${design}_physical.v ${design}_func.sdc cut_stack.tcl $design.gds]
foreach corner $corners {
  lappend view_files ${design}_$corner.lib ${design}_$corner.spef
}
foreach name $view_files {
  if {![file exists $views_dir/$name] || [file size $views_dir/$name] == 0} {
    lappend failures "$name is missing or empty"
  }
}
lappend report "[llength $view_files] files checked"

# Abstract shapes
set channel [open $lef_file r]
set lef_text [read $channel]
close $channel
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> lef_width lef_height
set pin_rects  [dict create]
set lef_layers {}
set obs_layers {}
set pin    {}
set layer  {}
set in_obs 0
foreach line [split $lef_text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin {}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    lappend lef_layers $layer
    if {$in_obs} {
      lappend obs_layers $layer
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$x0 < -0.0005 || $y0 < -0.0005 || $x1 > $lef_width + 0.0005 || $y1 > $lef_height + 0.0005} {
      lappend failures "abstract shape on $layer ($x0 $y0 $x1 $y1) extends outside the $lef_width x $lef_height outline"
    }
    if {$pin ne {}} {
      dict lappend pin_rects $pin [list $layer $x0 $y0 $x1 $y1]
    }
  }
}
set stack_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}
foreach layer [lsort -unique $lef_layers] {
  if {$layer ni $stack_layers} {
    lappend failures "abstract has shapes on $layer, outside M1 to M7"
  }
}
if {![llength $obs_layers]} {
  lappend failures "abstract has no obstructions"
}
lappend report "abstract has shapes on [join [lsort -unique $lef_layers] { }], obstructions on [join [lsort -unique $obs_layers] { }]"

# Abstract pins by edge
# Samples enter on the west edge and LLRs leave on the east edge, both on
# M4; the ring runs on the north edge and the clock, reset and scan pins on
# the south edge, on M5.
set pin_edges {
  smp_*     {west  M4}
  llr_*     {east  M4}
  ring_*    {north M5}
  det_clk   {south M5}
  det_rst_n {south M5}
  scan_*    {south M5}
}
set edge_counts  {west 0 east 0 north 0 south 0}
set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend signal_ports $name
  set rule {}
  foreach {pattern edge_layer} $pin_edges {
    if {[string match $pattern $name]} {
      set rule $edge_layer
      break
    }
  }
  if {$rule eq {}} {
    lappend failures "port $name has no stated edge"
    continue
  }
  lassign $rule edge layer
  if {![dict exists $pin_rects $name]} {
    lappend failures "port $name has no pin shape in the abstract"
    continue
  }
  foreach rect [dict get $pin_rects $name] {
    lassign $rect rect_layer x0 y0 x1 y1
    set touches [dict get [list \
      west  [expr {$x0 < 0.0005}] \
      east  [expr {$x1 > $lef_width - 0.0005}] \
      north [expr {$y1 > $lef_height - 0.0005}] \
      south [expr {$y0 < 0.0005}]] $edge]
    if {$rect_layer ne $layer || !$touches} {
      lappend failures "port $name has a shape on $rect_layer ($x0 $y0 $x1 $y1), not on $layer at the $edge edge"
    }
  }
  dict incr edge_counts $edge
}
lappend report "abstract has [llength $signal_ports] signal pins: [join [lmap {edge count} $edge_counts {list $edge $count}] {, }]"
foreach name [dict keys $pin_rects] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend failures "abstract pin $name is no port of the block"
  }
}

# Timing model ports and clocks
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach corner $corners {
  set lib_file $views_dir/${design}_$corner.lib
  if {![file exists $lib_file]} {
    continue
  }
  set channel [open $lib_file r]
  set lib_text [read $channel]
  close $channel
  set lib_pins [dict create]
  foreach {match name} [regexp -all -inline {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $lib_text] {
    dict set lib_pins $name 1
  }
  set missing {}
  foreach name $signal_ports {
    if {![dict exists $lib_pins $name]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    lappend failures "${design}_$corner.lib is missing [llength $missing] of the block's ports, such as [lindex $missing 0]"
  }
  foreach name $clock_ports {
    set start [string first "pin(\"$name\")" $lib_text]
    set next  [string first "pin(" $lib_text [expr {$start + 1}]]
    if {$next < 0} {
      set next end
    }
    if {$start < 0 || ![regexp {clock\s*:\s*true} [string range $lib_text $start $next]]} {
      lappend failures "${design}_$corner.lib does not give $name as a clock"
    }
  }
  lappend report "${design}_$corner.lib has [dict size $lib_pins] pins, clocks [join $clock_ports {, }]"
}

# Result
foreach line $report {
  puts "views: $line"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "views: FAIL $failure"
  }
  error "views: [llength $failures] failures"
}
set channel [open $views_dir/check.txt w]
puts $channel [join [lmap line $report {string cat "views: " $line}] "\n"]
puts $channel "views: PASS"
close $channel
puts "views: PASS"
