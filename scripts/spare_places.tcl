# ============================================================================
# spare_places.tcl: spare group places from the detailed placement
# ============================================================================

# Usage: openroad -no_init -exit scripts/spare_places.tcl with DB_FILE,
# SETUP_FILE, PLAN_FILE and OUT_FILE set. The table of PLAN_FILE is only
# compared, never changed.
read_db $::env(DB_FILE)
source $::env(SETUP_FILE)
source $::env(PLAN_FILE)
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width  [expr {[$core xMax] - $core_x0}]
set core_height [expr {[$core yMax] - $core_y0}]

# Method
set working_reach_um 25.0
set cells_per_group  1500
set bin_um           2.0
set edge_margin_um   2.0
set macro_margin_um  1.5
set weight_gap_um    20.0
set strip_groups     2

# Regions
# Places and edges in dbu from the core's lower left corner, cut as the
# clock stage cuts its regions
set west_edge   [ord::microns_to_dbu $west_band_um]
set centre_edge [expr {$west_edge + [ord::microns_to_dbu $center_band_um]}]
set east_edge   [expr {$core_width - [ord::microns_to_dbu $east_band_um]}]
set ecs_middle  [expr {($centre_edge + $east_edge) / 2}]
set centre_y    [expr {$core_height / 2}]
set band_edges [dict create \
  west        [list 0 $west_edge] \
  centre_west [list $west_edge $centre_edge] \
  ecs_west    [list $centre_edge $ecs_middle] \
  ecs_east    [list $ecs_middle $east_edge] \
  east        [list $east_edge $core_width]]
set regions {}
dict for {band edges} $band_edges {
  lassign $edges x0 x1
  dict set regions ${band}_north [list $x0 $centre_y $x1 $core_height]
  dict set regions ${band}_south [list $x0 0 $x1 $centre_y]
}

proc region_of {x y} {
  global west_edge centre_edge ecs_middle east_edge centre_y
  if {$x < $west_edge} {
    set band west
  } elseif {$x < $centre_edge} {
    set band centre_west
  } elseif {$x < $ecs_middle} {
    set band ecs_west
  } elseif {$x < $east_edge} {
    set band ecs_east
  } else {
    set band east
  }
  return ${band}_[expr {$y >= $centre_y ? "north" : "south"}]
}

# SRAMs and clock gates
set macros {}
set gate_inputs {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $core_x0}] [expr {[$box yMin] - $core_y0}] \
      [expr {[$box xMax] - $core_x0}] [expr {[$box yMax] - $core_y0}]]
  } elseif {[string match ICG* [$master getName]]} {
    set output [$inst findITerm GCLK]
    set input  [$inst findITerm CLK]
    if {[$output getNet] ne "NULL" && [$input getNet] ne "NULL"} {
      dict set gate_inputs [[$output getNet] getName] [[$input getNet] getName]
    }
  }
}

# Clock root of a register, through its gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [[$iterm getNet] getName]
  while {[dict exists $::gate_inputs $net]} {
    set net [dict get $::gate_inputs $net]
  }
  return $net
}

# Registers and cells by region
# Spares are left out. The registers are read where legalization put them,
# since global placement can leave a register over an SRAM and
# legalization then moves it out past the halo (9.5 um on release 1.5).
# Nothing after the place stage moves a register, and new groups shift the
# registers they are legalized among by far less than the 5 um margin of
# the working reach. Cells are the logic cells, without ties and taps.
set points {}
set cell_counts {}
set strip_points {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[string match spare_* $name] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax] - 2 * $core_x0) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax] - 2 * $core_y0) / 2.0}]
  set region [region_of $x $y]
  dict incr cell_counts $region
  if {![regexp {^(SDF|DFF)} [$master getName]]} {
    continue
  }
  set place [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  dict lappend points $region {*}$place
  if {[clock_root $inst] eq "ring_clk"} {
    lappend strip_points {*}$place
  }
}
if {![llength $strip_points]} {
  error "spare_places: no ring_clk register in $::env(DB_FILE)"
}

# North strip
# The band over the predictor table, from the table's top to the core's
set strip_bottom ""
foreach box $macros {
  lassign $box x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  if {$middle > $west_edge && $middle < $centre_edge} {
    set strip_bottom $y1
  }
}
if {$strip_bottom eq ""} {
  error "spare_places: no SRAM in the centre-west band"
}
dict set regions north_strip [list $west_edge $strip_bottom $centre_edge $core_height]

# Places of a region
# Centres of the bins that tile the region from its lower left corner and
# lie wholly inside it, off the core edge and clear of the SRAMs
proc region_places {box} {
  global bin_um edge_margin_um macro_margin_um macros core_width core_height
  lassign $box x0 y0 x1 y1
  set half   [ord::microns_to_dbu [expr {$bin_um / 2}]]
  set step   [ord::microns_to_dbu $bin_um]
  set edge   [expr {$edge_margin_um * 1000}]
  set margin [expr {$macro_margin_um * 1000}]
  set places {}
  for {set x [expr {$x0 + $half}]} {$x + $half <= $x1} {incr x $step} {
    if {$x < $edge || $x > $core_width - $edge} {
      continue
    }
    for {set y [expr {$y0 + $half}]} {$y + $half <= $y1} {incr y $step} {
      if {$y < $edge || $y > $core_height - $edge} {
        continue
      }
      set clear 1
      foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        if {$x >= $mx0 - $margin && $x <= $mx1 + $margin && $y >= $my0 - $margin && $y <= $my1 + $margin} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend places [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
  }
  return $places
}

# Registers within the working reach of each place, by index
proc reach_lists {places registers} {
  set lists {}
  foreach place $places {
    lassign $place px py
    set near {}
    set index 0
    foreach {x y} $registers {
      if {abs($x - $px) + abs($y - $py) <= $::working_reach_um} {
        lappend near $index
      }
      incr index
    }
    lappend lists $near
  }
  return $lists
}

# Greedy cover
# Each step takes the place that reaches the most registers not yet
# reached, the first in x, then y, on a tie. With a limit it stops there,
# otherwise when every register is reached.
proc cover {places lists register_count {limit 0}} {
  set open [lrepeat $register_count 1]
  set left $register_count
  set chosen {}
  while {$left > 0 && ($limit == 0 || [llength $chosen] < $limit)} {
    set best -1
    set best_count 0
    set index 0
    foreach near $lists {
      set count 0
      foreach register $near {
        incr count [lindex $open $register]
      }
      if {$count > $best_count} {
        set best $index
        set best_count $count
      }
      incr index
    }
    if {$best < 0} {
      error "spare_places: $left registers lie beyond $::working_reach_um um of every place"
    }
    foreach register [lindex $lists $best] {
      if {[lindex $open $register]} {
        lset open $register 0
        incr left -1
      }
    }
    lappend chosen [lindex $places $best]
  }
  return $chosen
}

# Groups added for cell count
# Each goes to the place, at least the gap from every group of the region,
# that reaches the most registers.
proc add_groups {places lists groups count} {
  set gap $::weight_gap_um
  while {[llength $groups] < $count} {
    set best -1
    set best_count -1
    set index 0
    foreach place $places near $lists {
      lassign $place px py
      set clear 1
      foreach group $groups {
        lassign $group gx gy
        if {abs($gx - $px) + abs($gy - $py) < $gap} {
          set clear 0
          break
        }
      }
      if {$clear && [llength $near] > $best_count} {
        set best $index
        set best_count [llength $near]
      }
      incr index
    }
    if {$best < 0} {
      error "spare_places: no place $gap um clear of the groups for group [expr {[llength $groups] + 1}] of $count"
    }
    lappend groups [lindex $places $best]
  }
  return $groups
}

# Groups by region
set order {west_north west_south centre_west_north centre_west_south ecs_west_north ecs_west_south
           ecs_east_north ecs_east_south east_north east_south north_strip}
set generated {}
puts [format "spare_places: %-18s %6s %9s %9s %10s %6s" region cells registers "for reach" "for weight" groups]
foreach region $order {
  set places [region_places [dict get $regions $region]]
  if {$region eq "north_strip"} {
    set registers $strip_points
    set groups [cover $places [reach_lists $places $registers] [expr {[llength $registers] / 2}] $strip_groups]
    set cells "-"
    set reach_count "-"
    set weight_count "-"
  } else {
    if {![dict exists $points $region]} {
      error "spare_places: no register in $region"
    }
    set registers [dict get $points $region]
    set lists [reach_lists $places $registers]
    set groups [cover $places $lists [expr {[llength $registers] / 2}]]
    set cells [dict get $cell_counts $region]
    set reach_count [llength $groups]
    set weight_count [expr {($cells + $cells_per_group - 1) / $cells_per_group}]
    set groups [add_groups $places $lists $groups $weight_count]
  }
  dict set generated $region $groups
  puts [format "spare_places: %-18s %6s %9d %9s %10s %6d" $region $cells [expr {[llength $registers] / 2}] \
    $reach_count $weight_count [llength $groups]]
}

# Table
# Written in the plan's format, one line of up to seven places, or lines of
# six for larger regions
proc place_text {place} {
  return [format "{%.1f %.1f}" {*}$place]
}
set text "set spare_groups \{\n"
foreach region $order {
  set groups [lmap place [dict get $generated $region] {place_text $place}]
  set size [expr {[llength $groups] > 7 ? 6 : 7}]
  set lines {}
  for {set first 0} {$first < [llength $groups]} {incr first $size} {
    lappend lines [join [lrange $groups $first [expr {$first + $size - 1}]] " "]
  }
  append text [format "  %-18s \{%s\}\n" $region [join $lines "\n[string repeat " " 22]"]]
}
append text "\}\n"
set channel [open $::env(OUT_FILE) w]
puts -nonewline $channel $text
close $channel
puts "spare_places: table written to $::env(OUT_FILE)"

# Comparison with the plan
# Group N of a region is compared with group N of the plan, since the
# index names the spare cells.
set differences 0
foreach region $order {
  set ours   [dict get $generated $region]
  set theirs [expr {[dict exists $spare_groups $region] ? [dict get $spare_groups $region] : {}}]
  set count  [expr {max([llength $ours], [llength $theirs])}]
  for {set index 0} {$index < $count} {incr index} {
    set mine  [lindex $ours $index]
    set plan  [lindex $theirs $index]
    if {$mine eq "" || $plan eq ""} {
      puts [format "spare_places: differs %-18s g%-2d plan %-14s generated %s" $region $index \
        [expr {$plan eq "" ? "none" : [place_text $plan]}] [expr {$mine eq "" ? "none" : [place_text $mine]}]]
      incr differences
      continue
    }
    lassign $mine mx my
    lassign $plan tx ty
    set distance [expr {abs(round($mx * 10) - round($tx * 10)) / 10.0 + abs(round($my * 10) - round($ty * 10)) / 10.0}]
    if {$distance > 0} {
      puts [format "spare_places: differs %-18s g%-2d plan %-14s generated %-14s %.1f um apart" $region $index \
        [place_text $plan] [place_text $mine] $distance]
      incr differences
    }
  }
}

# Reach of both sets
# The farthest register of each region from its nearest group of any
# region, as the spare check measures it
proc farthest {registers groups} {
  set worst 0.0
  foreach {x y} $registers {
    set nearest 1e9
    foreach group $groups {
      lassign $group gx gy
      set nearest [expr {min($nearest, abs($x - $gx) + abs($y - $gy))}]
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}
set all_generated [concat {*}[dict values $generated]]
set all_plan      [concat {*}[dict values $spare_groups]]
puts [format "spare_places: %-18s %9s %9s   (farthest register from a group, um)" region plan generated]
foreach region $order {
  set registers [expr {$region eq "north_strip" ? $strip_points : [dict get $points $region]}]
  puts [format "spare_places: %-18s %9.1f %9.1f" $region [farthest $registers $all_plan] \
    [farthest $registers $all_generated]]
}
puts "spare_places: [llength $all_generated] groups generated, [llength $all_plan] in the plan,\
  $differences places differ"
