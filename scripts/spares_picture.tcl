# ============================================================================
# spares_picture.tcl: spare groups, their reach and the registers, as SVG
# ============================================================================

read_db $::env(DB_FILE)
source $::env(PLAN_FILE)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set scale  [expr {1200.0 / [ord::dbu_to_microns [$die xMax]]}]
set margin 60
proc to_x {microns} {
  return [expr {$::margin + $microns * $::scale}]
}
proc to_y {microns} {
  return [expr {$::margin + ([ord::dbu_to_microns [[$::block getDieArea] yMax]] - $microns) * $::scale}]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set width  [expr {round([to_x $die_x] + $margin)}]
set height [expr {round([to_y 0] + $margin + 30)}]

set out [open $::env(SVG_FILE) w]
puts $out "<svg xmlns='http://www.w3.org/2000/svg' width='$width' height='$height' font-family='DejaVu Sans'>"
puts $out "<rect width='100%' height='100%' fill='white'/>"
puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#fafafa' stroke='black' stroke-width='2'/>" \
  [to_x 0] [to_y $die_y] [expr {$die_x * $scale}] [expr {$die_y * $scale}]]

# Macros and registers
set groups    {}
set registers 0
set revision  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  set box    [$inst getBBox]
  if {[$master isBlock]} {
    puts $out [format "<rect x='%.1f' y='%.1f' width='%.1f' height='%.1f' fill='#d0d0d0' stroke='#808080'/>" \
      [to_x [ord::dbu_to_microns [$box xMin]]] [to_y [ord::dbu_to_microns [$box yMax]]] \
      [expr {[ord::dbu_to_microns [$box getDX]] * $scale}] [expr {[ord::dbu_to_microns [$box getDY]] * $scale}]]
  } elseif {[regexp {^spare_(.+_g\d+)_} $name -> group]} {
    dict lappend groups $group [centre $inst]
  } elseif {[string match $revision_pattern $name]} {
    lappend revision [centre $inst]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    lassign [centre $inst] x y
    puts $out [format "<rect x='%.1f' y='%.1f' width='1.6' height='1.6' fill='#9ab3d5'/>" [to_x $x] [to_y $y]]
    incr registers
  }
}

# Region edges
# The bands of the floorplan, the ECS band in two columns, and the centreline
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
  core_x0 core_y0 core_x1 core_y1
source $::env(SETUP_FILE)
set west_edge   [expr {$core_x0 + $west_band_um}]
set centre_edge [expr {$west_edge + $center_band_um}]
set east_edge   [expr {$core_x1 - $east_band_um}]
set ecs_middle  [expr {($centre_edge + $east_edge) / 2}]
foreach x [list $west_edge $centre_edge $ecs_middle $east_edge] {
  puts $out [format "<line x1='%.1f' y1='%.1f' x2='%.1f' y2='%.1f' stroke='#404040' stroke-dasharray='2 4'/>" \
    [to_x $x] [to_y $core_y0] [to_x $x] [to_y $core_y1]]
}
set centre_y [expr {($core_y0 + $core_y1) / 2}]
puts $out [format "<line x1='%.1f' y1='%.1f' x2='%.1f' y2='%.1f' stroke='#404040' stroke-dasharray='2 4'/>" \
  [to_x $core_x0] [to_y $centre_y] [to_x $core_x1] [to_y $centre_y]]

# Groups with their reach
# Each reach is drawn inside the die only.
puts $out [format "<clipPath id='die'><rect x='%.1f' y='%.1f' width='%.1f' height='%.1f'/></clipPath>" \
  [to_x 0] [to_y $die_y] [expr {$die_x * $scale}] [expr {$die_y * $scale}]]
set reach [expr {$spare_reach_um * $scale}]
dict for {group points} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  set colour [expr {[string match north_strip* $group] ? "#1a7f37" : "#c0392b"}]
  set cx [to_x $x]
  set cy [to_y $y]
  puts $out [format "<polygon points='%.1f,%.1f %.1f,%.1f %.1f,%.1f %.1f,%.1f' fill='none' stroke='%s' stroke-opacity='0.35' stroke-dasharray='4 3' clip-path='url(#die)'/>" \
    $cx [expr {$cy - $reach}] [expr {$cx + $reach}] $cy $cx [expr {$cy + $reach}] [expr {$cx - $reach}] $cy $colour]
  puts $out [format "<rect x='%.1f' y='%.1f' width='8' height='8' fill='%s'/>" [expr {$cx - 4}] [expr {$cy - 4}] $colour]
}
foreach point $revision {
  lassign $point x y
  puts $out [format "<rect x='%.1f' y='%.1f' width='3' height='6' fill='#8e44ad'/>" [expr {[to_x $x] - 1.5}] [expr {[to_y $y] - 3}]]
}

# Legend
set y [expr {$height - 14}]
set x $margin
foreach {colour text} [list "#9ab3d5" "registers" "#c0392b" "det_clk region group" "#1a7f37" "north strip group" \
    "#8e44ad" "revision cells"] {
  puts $out [format "<rect x='%.1f' y='%.1f' width='12' height='12' fill='%s'/>" $x [expr {$y - 11}] $colour]
  puts $out [format "<text x='%.1f' y='%.1f' font-size='14'>%s</text>" [expr {$x + 16}] $y $text]
  set x [expr {$x + 30 + 8 * [string length $text]}]
}
puts $out [format "<text x='%.1f' y='%.1f' font-size='14'>dashed: reach of %.0f um, lines: region edges</text>" $x $y \
  $spare_reach_um]
puts $out "</svg>"
close $out
if {![dict size $groups] || !$registers} {
  puts "FAIL spares_picture [dict size $groups] groups and $registers registers found"
  exit 1
}
puts "PASS spares_picture [dict size $groups] groups, [llength $revision] revision cells, $registers registers"
