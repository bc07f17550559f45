# ============================================================================
# clock_tree_picture.tcl: det_clk tree drawn as SVG, arrivals by colour
# ============================================================================

# Usage: openroad -no_init -exit scripts/clock_tree_picture.tcl with DB_FILE
# and SVG_FILE set, and the flow's FLOW_DIR, BLOCK_DIR and OUT_DIR.
source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
open_stage $::env(DB_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block  [ord::get_db_block]
set die    [$block getDieArea]
set scale  6.0
set span   30.0
proc to_px {dbu} {
  return [expr {[ord::dbu_to_microns $dbu] * $::scale}]
}
set width  [to_px [$die xMax]]
set height [to_px [$die yMax]]

# Mean register arrival at SS
set times {}
foreach pin [all_registers -clock det_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend times [get_property $pin arrival_max_rise]
  }
}
if {![llength $times]} {
  puts "FAIL clock_tree_picture no det_clk registers"
  exit 1
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# Blue early, green at the mean, red late
proc arrival_colour {offset} {
  set t [expr {max(-1.0, min(1.0, $offset / $::span))}]
  return [format "#%02x%02x%02x" [expr {int(255 * max(0, $t))}] [expr {int(160 * (1 - abs($t)))}] \
    [expr {int(255 * max(0, -$t))}]]
}

set out [open $::env(SVG_FILE) w]
puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height' viewBox='0 0 $width $height'>"
puts $out "<rect width='100%' height='100%' fill='white' stroke='black'/>"

# Macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#e8e8e8' stroke='#999'/>" \
      [to_px [$box xMin]] [expr {$height - [to_px [$box yMax]]}] \
      [expr {[to_px [$box xMax]] - [to_px [$box xMin]]}] [expr {[to_px [$box yMax]] - [to_px [$box yMin]]}]]
  }
}

# Tree nets and register leaves
set dots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    set line [format "x1='%.1f' y1='%.1f' x2='%.1f' y2='%.1f'" [to_px $driver_x] [expr {$height - [to_px $driver_y]}] \
      [to_px $x] [expr {$height - [to_px $y]}]]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival > 1e6} {
        continue
      }
      lappend dots [format "<circle cx='%.1f' cy='%.1f' r='2.2' fill='%s'/>" [to_px $x] [expr {$height - [to_px $y]}] \
        [arrival_colour [expr {$arrival - $mean}]]]
      puts $out "<line $line stroke='#c8c8c8' stroke-width='0.5'/>"
    } else {
      puts $out "<line $line stroke='black' stroke-width='1.2'/>"
    }
  }
}
puts $out [join $dots "\n"]
puts $out "</svg>"
close $out
puts [format "PASS clock_tree_picture %d registers, mean %.1f ps, colour span +-%.0f ps" [llength $times] $mean $span]
