# ============================================================================
# power.tcl: tdmr_det rails, straps, macro grids and feed pattern
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed pattern
# VDD feed points form a 40.96 um array on M7 and VSS the same array shifted
# by (23.04, 20.48) um. M7 straps stand in pairs every 5.12 um with VSS
# 2.56 um east of VDD, so every feed point lands on a strap of its rail.
set strap_pitch  5.12
set pair_offset  2.56
set feed_pitch   40.96
set feed_shift   {23.04 20.48}
set m7_track     0.064
set m7_offset    0.016

set block   [ord::get_db_block]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_y0 [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMax]]
set core_y1 [ord::dbu_to_microns [[$block getCoreArea] yMax]]

# The pattern is anchored on the output register column inside the east
# edge, the narrowest row region between a macro and the core edge, so that
# a strap of each rail crosses its rows; the last VSS strap ends 0.12 um
# inside the core.
set east_vdd [expr {$core_x1 - $pair_offset - 0.39}]
set east_vdd [expr {$m7_offset + $m7_track * round(($east_vdd - $m7_offset) / $m7_track)}]
set feed_x0  [expr {$east_vdd - $strap_pitch * floor(($east_vdd - $core_x0 - 0.5) / $strap_pitch)}]
set feed_y0  [expr {$core_y0 + 1.0}]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps
# 0.544 um over the whole core, the widest strap of the layer; the last VSS
# strap at the east edge stays inside the core.
set m7_width 0.544
set first [expr {int(ceil(($core_x0 + $m7_width / 2 - $feed_x0) / $strap_pitch))}]
set last  [expr {int(floor(($core_x1 - $pair_offset - $m7_width / 2 - $feed_x0) / $strap_pitch))}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$pair_offset - $m7_width}] \
  -pitch $strap_pitch -offset [expr {$feed_x0 + $first * $strap_pitch - $core_x0}] \
  -number_of_straps [expr {$last - $first + 1}] -starts_with POWER

# Grid vias
# V6 cuts need 45 nm of spacing, wider than pdngen's default array, so every
# connection that reaches M7 gets a cut pitch of 80 nm. The rail stacks keep
# two cuts a level, because a stack as wide as the M7 strap leaves an M3 bar
# across fourteen tracks, and a signal's line end beside one stayed a
# spacing marker after detailed route. The M6 straps have arrays of their own.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08} -max_columns 2

# SRAM grids
# M5 straps cross each SRAM's M4 supply pins; the M6 straps below join them.
foreach {name orientations} {vertical {R0 R180 MX MY} turned {R90 R270 MXR90 MYR90}} {
  define_pdn_grid -name sram_$name -voltage_domains CORE -macro -orient $orientations \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -default
  add_pdn_stripe -grid sram_$name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.3
  add_pdn_connect -grid sram_$name -layers {M4 M5}
}

# Untrimmed, each SRAM's M5 straps span the whole macro, so M6 straps that
# cross near its top or bottom edge still land on them.
pdngen -skip_trim

# M6 straps
# The straps run east-west over the rows and the SRAMs alike, each centred
# on a rail of its own net. pdngen cannot draw them: it puts no via between
# a rail and a strap that runs along it, and it cuts its own straps at every
# SRAM. So they are drawn here, after the rail stacks, with arrays of single
# cuts at 80 nm pitch where they cross an M7 strap or an SRAM's M5 strap of
# their net. Half the pitch is an odd number of rows, so the VSS strap half
# a pitch above a VDD strap lies on a VSS rail too. At 0.288 um a strap keeps
# its spacing to the other net's stacks one row away. The SRAM bands get a
# second strap of each net four rows above the first, because their corners
# and channels lie farthest from the VSS feed points.
set m6_width 0.288
set row_um   0.27
set m6_pitch [ord::microns_to_dbu [expr {14 * $row_um}]]
set m6_band  [ord::microns_to_dbu [expr {4 * $row_um}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [[$block getCoreArea] yMin]} {
    set first_orient [$row getOrient]
  }
}
set vdd_rail [expr {[[$block getCoreArea] yMin] + ($first_orient eq "R0" ? [ord::microns_to_dbu $row_um] : 0)}]

set tech      [[ord::get_db] getTech]
set m6        [$tech findLayer M6]
set via_m6_m7 [$tech findVia VIA67]
set via_m5_m6 [$tech findVia VIA56]
set cut_pitch [ord::microns_to_dbu 0.08]
set half      [ord::microns_to_dbu [expr {$m6_width / 2}]]

# Places a cut array centred on (x, y), columns by rows
proc place_cuts {swire via x y columns rows pitch} {
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      odb::dbSBox_create $swire $via [expr {$x + (2 * $column - $columns + 1) * $pitch / 2}] \
        [expr {$y + (2 * $row - $rows + 1) * $pitch / 2}] STRIPE
    }
  }
}

set x_low     [[$block getCoreArea] xMin]
set x_high    [[$block getCoreArea] xMax]
set y_high    [[$block getCoreArea] yMax]
set west_band [ord::microns_to_dbu [expr {$core_x0 + $west_band_um}]]
set east_band [ord::microns_to_dbu [expr {$core_x1 - $east_band_um}]]
foreach net {VDD VSS} start [list $vdd_rail [expr {$vdd_rail + $m6_pitch / 2}]] {
  set swire [lindex [[$block findNet $net] getSWires] 0]

  # Vertical straps of the net, and the rail stacks' M6 to M7 vias
  set straps {}
  set stack_tops {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M6"} {
          lassign [$box getViaXY] x y
          dict lappend stack_tops $y [list $x $box]
        }
      } elseif {[[$box getTechLayer] getName] in {M5 M7} && [$box getDY] > [$box getDX]} {
        lappend straps [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Band ends
  # A band strap that would end across an M7 strap of its net runs on to
  # that strap's far edge. The crossing is then whole and gets its cut array,
  # and the rail stack under the M7 strap keeps its M6 pad inside the band
  # strap: a pad across the strap's end would give the M6 shape a bend,
  # which M6 may not have.
  set band_west $west_band
  set band_east $east_band
  foreach strap $straps {
    lassign $strap layer left bottom right top
    if {$layer ne "M7"} {
      continue
    }
    if {$left <= $band_west && $right >= $band_west} {
      set band_west $right
    }
    if {$left <= $band_east && $right >= $band_east} {
      set band_east $left
    }
  }

  # Strap list: centre and extent
  set m6_straps {}
  for {set y $start} {$y + $half <= $y_high} {incr y $m6_pitch} {
    lappend m6_straps [list $y $x_low $x_high]
    if {$y + $m6_band + $half <= $y_high} {
      lappend m6_straps [list [expr {$y + $m6_band}] $x_low $band_west] \
                        [list [expr {$y + $m6_band}] $band_east $x_high]
    }
  }

  foreach m6_strap $m6_straps {
    lassign $m6_strap middle start_x end_x
    odb::dbSBox_create $swire $m6 $start_x [expr {$middle - $half}] $end_x [expr {$middle + $half}] STRIPE
    foreach strap $straps {
      lassign $strap layer left bottom right top
      if {$bottom > $middle - $half || $top < $middle + $half || $left < $start_x || $right > $end_x} {
        continue
      }
      set centre [expr {($left + $right) / 2}]
      if {$layer eq "M7"} {
        if {[dict exists $stack_tops $middle]} {
          foreach top [dict get $stack_tops $middle] {
            if {[lindex $top 0] >= $left && [lindex $top 0] <= $right} {
              odb::dbSBox_destroy [lindex $top 1]
            }
          }
        }
        set columns [expr {int(($right - $left - [ord::microns_to_dbu 0.032]) / $cut_pitch) + 1}]
        place_cuts $swire $via_m6_m7 $centre $middle $columns 3 $cut_pitch
      } else {
        place_cuts $swire $via_m5_m6 $centre $middle 2 3 $cut_pitch
      }
    }
  }
  puts [format "power: %d %s M6 straps, bands end at %.3f and start at %.3f um" [llength $m6_straps] $net \
    [ord::dbu_to_microns $band_west] [ord::dbu_to_microns $band_east]]
}

# Feed points for sign-off
# Written from the same pattern as the straps, and each point is checked to
# lie on an M7 strap of its own rail.
set m7 [[[ord::get_db] getTech] findLayer M7]
set sources {}
foreach {net dx dy} [list VDD 0.0 0.0 VSS [lindex $feed_shift 0] [lindex $feed_shift 1]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m7} {
        lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
  set points {}
  for {set x [expr {$feed_x0 + $dx}]} {$x < $core_x1} {set x [expr {$x + $feed_pitch}]} {
    for {set y [expr {$feed_y0 + $dy}]} {$y < $core_y1} {set y [expr {$y + $feed_pitch}]} {
      set landed 0
      foreach strap $straps {
        if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
          set landed 1
        }
      }
      if {!$landed} {
        error [format "power: %s feed point (%.3f, %.3f) lands on no M7 strap" $net $x $y]
      }
      lappend points [format {["M7", %.3f, %.3f]} $x $y]
    }
  }
  lappend sources "sources.$net = \[[join $points {, }]\]"
}
set channel [open $out_dir/power_sources.toml w]
puts $channel "\[power\]"
puts $channel [join $sources "\n"]
close $channel
