# ============================================================================
# picture.tcl: floorplan picture of the routed block, as SVG
# ============================================================================

# Registers are coloured by their unit, other cells are grey, SRAMs carry
# their instance names and the pins are marked on their edges. Gates of the
# flat netlist carry no unit name, so only registers show the units.
read_db $::env(DB_FILE)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set scale  [expr {1200.0 / [ord::dbu_to_microns [$die xMax]]}]
set margin 100
proc to_x {dbu} {
  return [expr {$::margin + [ord::dbu_to_microns $dbu] * $::scale}]
}
proc to_y {dbu} {
  return [expr {$::margin + ([ord::dbu_to_microns [[$::block getDieArea] yMax]] - [ord::dbu_to_microns $dbu]) * $::scale}]
}
set width  [expr {round([to_x [$die xMax]] + $margin)}]
set height [expr {round([to_y [$die yMin]] + $margin + 40)}]

set units {
  u_split  "#1f77b4" "sample splitter"
  u_bm0    "#ff7f0e" "branch metrics, lane 0"
  u_bm1    "#d62728" "branch metrics, lane 1"
  u_ecs0   "#2ca02c" "ECS, lane 0"
  u_ecs1   "#9467bd" "ECS, lane 1"
  u_trace0 "#8c564b" "traceback, lane 0"
  u_trace1 "#e377c2" "traceback, lane 1"
  u_coef   "#17becf" "predictor table"
  u_ring   "#bcbd22" "ring node"
}

set out [open $::env(SVG_FILE) w]
puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height' font-family='DejaVu Sans'>"
puts $out "<rect width='100%' height='100%' fill='white'/>"
puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#fafafa' stroke='black' stroke-width='2'/>" \
  [to_x [$die xMin]] [to_y [$die yMax]] [expr {[to_x [$die xMax]] - [to_x [$die xMin]]}] \
  [expr {[to_y [$die yMin]] - [to_y [$die yMax]]}]]

# Cells
set counts {}
set labels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#d0d0d0' stroke='#606060'/>" \
      [to_x [$box xMin]] [to_y [$box yMax]] [expr {[to_x [$box xMax]] - [to_x [$box xMin]]}] \
      [expr {[to_y [$box yMin]] - [to_y [$box yMax]]}]]
    lappend labels [list [$inst getName] [expr {([to_x [$box xMin]] + [to_x [$box xMax]]) / 2}] \
      [expr {([to_y [$box yMin]] + [to_y [$box yMax]]) / 2}]]
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set colour "#c8c8c8"
  if {[string match *DF* [$master getName]]} {
    foreach {prefix unit_colour text} $units {
      if {[string match $prefix.* [$inst getName]]} {
        set colour $unit_colour
        dict incr counts $prefix
      }
    }
  }
  puts $out [format "<rect x='%.1f' y='%.1f' width='%.2f' height='%.2f' fill='%s'/>" \
    [to_x [$box xMin]] [to_y [$box yMax]] [expr {max(1.0, [to_x [$box xMax]] - [to_x [$box xMin]])}] \
    [expr {max(1.0, [to_y [$box yMin]] - [to_y [$box yMax]])}] $colour]
}

# SRAM names
foreach label $labels {
  lassign $label name x y
  if {[regexp {u_trace(\d)\.u_history_(\d)_(hi|lo)} $name -> lane bank half]} {
    set lines [list "history" "lane $lane" "$bank $half"]
  } elseif {[regexp {u_buffer_(\d)} $name -> number]} {
    set lines [list "buf" $number]
  } else {
    set lines [list "predictor" "table"]
  }
  set y [expr {$y - 8 * ([llength $lines] - 1)}]
  foreach line $lines {
    puts $out [format "<text x='%.1f' y='%.1f' font-size='14' text-anchor='middle'>%s</text>" $x $y $line]
    set y [expr {$y + 16}]
  }
}

# Pins by group
set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern group} {smp_* west llr_* east ring_* north det_clk south *rst* south scan_* south} {
    if {[string match $pattern $name]} {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set x [to_x [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [to_y [expr {([$box yMin] + [$box yMax]) / 2}]]
        puts $out [format "<circle cx='%.1f' cy='%.1f' r='3' fill='black'/>" $x $y]
        dict lappend groups $group [list $x $y]
      }
      break
    }
  }
}
dict for {group points} $groups {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  switch $group {
    west  {set text "smp_* in"; set x [expr {$margin - 8}]; set anchor end}
    east  {set text "llr_* out"; set x [expr {$width - $margin + 8}]; set anchor start}
    north {set text "ring_*"; set y [expr {$margin - 14}]; set anchor middle}
    south {set text "det_clk, resets, scan"; set y [expr {[to_y [$die yMin]] + 24}]; set anchor middle}
  }
  puts $out [format "<text x='%.1f' y='%.1f' font-size='16' font-weight='bold' text-anchor='%s'>%s</text>" $x \
    [expr {$y + 5}] $anchor $text]
}

# Legend
set x $margin
set y [expr {$height - 18}]
foreach {prefix colour text} $units {
  puts $out [format "<rect x='%.1f' y='%.1f' width='12' height='12' fill='%s'/>" $x [expr {$y - 11}] $colour]
  puts $out [format "<text x='%.1f' y='%.1f' font-size='13'>%s</text>" [expr {$x + 16}] $y $text]
  set x [expr {$x + 24 + 7.2 * [string length $text]}]
}
puts $out "</svg>"
close $out
if {![dict size $counts]} {
  puts "FAIL picture no register matched a unit"
  exit 1
}
puts "PASS picture [dict size $counts] units, [llength $labels] SRAMs, [dict size $groups] pin groups"
