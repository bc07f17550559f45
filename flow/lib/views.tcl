# ============================================================================
# views.tcl: abstract, netlists and stack script for hand-off
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set out_dir   $::env(OUT_DIR)
set views_dir $out_dir/views
file mkdir $views_dir
set_thread_count $threads

read_db $out_dir/6_final.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ============================================================================
# Abstract
# ============================================================================

set lef_file $views_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file.raw
set channel [open $lef_file.raw r]
set raw_lines [split [read $channel] "\n"]
close $channel
file delete $lef_file.raw

# Pin holes
# Every routing layer is obstructed over the whole die, except for a hole
# around each signal pin that reaches from the die edge to a line-end space
# past the pin, so the SoC router reaches the pin along its track and never
# touches the block's own wire behind it.
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set holes  [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer   [$box getTechLayer]
      set spacing [ord::dbu_to_microns [$layer getSpacing]]
      set end_gap [expr {2 * $spacing}]
      set x0 [ord::dbu_to_microns [$box xMin]]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set x1 [ord::dbu_to_microns [$box xMax]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x0 <= 0} {
        set hole [list west [expr {$y0 - $spacing}] [expr {$y1 + $spacing}] [expr {$x1 + $end_gap}]]
      } elseif {$x1 >= $die_x1} {
        set hole [list east [expr {$y0 - $spacing}] [expr {$y1 + $spacing}] [expr {$die_x1 - $x0 + $end_gap}]]
      } elseif {$y0 <= 0} {
        set hole [list south [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $end_gap}]]
      } elseif {$y1 >= $die_y1} {
        set hole [list north [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] [expr {$die_y1 - $y0 + $end_gap}]]
      } else {
        puts "views: pin [$bterm getName] touches no die edge and stays obstructed"
        continue
      }
      dict lappend holes [$layer getName] $hole
    }
  }
}

# Obstructions by layer
# On a pin layer each edge with pins gets a strip as deep as its deepest
# hole, cut between the holes; the rest of the die is one rectangle.
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name  [$layer getName]
  set rects {}
  set depth {west 0 east 0 south 0 north 0}
  if {[dict exists $holes $name]} {
    foreach hole [dict get $holes $name] {
      lassign $hole edge low high reach
      dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
    }
  }
  set west  [dict get $depth west]
  set east  [expr {$die_x1 - [dict get $depth east]}]
  set south [dict get $depth south]
  set north [expr {$die_y1 - [dict get $depth north]}]
  lappend rects [list $west $south $east $north]
  foreach {edge strip_low strip_high} [list west 0 $die_y1 east 0 $die_y1 south $west $east north $west $east] {
    if {[dict get $depth $edge] == 0} {
      continue
    }
    set cuts {}
    foreach hole [dict get $holes $name] {
      if {[lindex $hole 0] eq $edge} {
        lappend cuts [lrange $hole 1 2]
      }
    }
    set spans {}
    set from  $strip_low
    foreach cut [lsort -real -index 0 $cuts] {
      lassign $cut low high
      if {$low > $from} {
        lappend spans [list $from [expr {min($low, $strip_high)}]]
      }
      set from [expr {max($from, $high)}]
    }
    if {$from < $strip_high} {
      lappend spans [list $from $strip_high]
    }
    foreach span $spans {
      lassign $span low high
      switch $edge {
        west  { lappend rects [list 0 $low $west $high] }
        east  { lappend rects [list $east $low $die_x1 $high] }
        south { lappend rects [list $low 0 $high $south] }
        north { lappend rects [list $low $north $high $die_y1] }
      }
    }
  }
  lappend obstructions "    LAYER $name ;"
  foreach rect $rects {
    lappend obstructions [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
}

# The written abstract keeps its pins and gets the obstructions above
# instead of the tool's, which also cover the implant layers and the pins.
set kept   {}
set in_obs 0
foreach line $raw_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    lappend kept $line {*}$obstructions
    continue
  }
  if {$in_obs} {
    if {[regexp {^\s*END\s*$} $line]} {
      set in_obs 0
      lappend kept $line
    }
    continue
  }
  lappend kept $line
}
set channel [open $lef_file w]
puts -nonewline $channel [join $kept "\n"]
close $channel

# ============================================================================
# Netlists
# ============================================================================

# The logical netlist leaves out the cells without signal pins (taps, fill
# and decaps). The physical one keeps them, and its power-aware copy adds the
# supply pins that the SoC's LVS compares.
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
write_verilog $views_dir/${design}_physical.v
write_verilog -include_pwr_gnd $views_dir/${design}_power.v

# ============================================================================
# Layout and stack
# ============================================================================

file copy -force $::env(FLOW_DIR)/stack/cut_stack.tcl $views_dir/cut_stack.tcl
file copy -force $out_dir/6_final.gds $views_dir/$design.gds
puts "views: abstract, [llength $physical_cells] physical masters left out of $design.v"
