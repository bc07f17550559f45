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
# The rails join the M7 straps through via stacks. M6 straps stay over the
# SRAMs: over the rows they would run along the rails beneath them, both
# being horizontal, and cut those rails off from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps by band
# The straps are 0.544 um wide over the SRAM bands, whose drop is highest,
# and 0.288 um over the ECS, where the candidate buses need M7 tracks.
set sram_west [expr {$core_x0 + $west_band_um + $center_band_um}]
set sram_east [expr {$core_x1 - $east_band_um}]
foreach {band_low band_high width} [list $core_x0 $sram_west 0.544 \
                                         $sram_west $sram_east 0.288 \
                                         $sram_east $core_x1 0.544] {
  set first [expr {int(ceil(($band_low + $width / 2 - $feed_x0) / $strap_pitch))}]
  set last  [expr {int(ceil(($band_high - $feed_x0) / $strap_pitch)) - 1}]
  if {$band_high >= $core_x1} {
    set last [expr {int(floor(($core_x1 - $pair_offset - $width / 2 - $feed_x0) / $strap_pitch))}]
  }
  add_pdn_stripe -grid core -layer M7 -width $width -spacing [expr {$pair_offset - $width}] \
    -pitch $strap_pitch -offset [expr {$feed_x0 + $first * $strap_pitch - $core_x0}] \
    -number_of_straps [expr {$last - $first + 1}] -starts_with POWER
}

# Grid vias
# V6 cuts need 45 nm of spacing, wider than pdngen's default array, so every
# connection that reaches M7 gets a cut pitch of 80 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.08 0.08}

# SRAM grids
# M5 straps cross each SRAM's M4 supply pins and M6 straps join them to M7.
foreach {name orientations} {vertical {R0 R180 MX MY} turned {R90 R270 MXR90 MYR90}} {
  define_pdn_grid -name sram_$name -voltage_domains CORE -macro -orient $orientations \
    -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um] -default
  add_pdn_stripe -grid sram_$name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 0.3
  add_pdn_stripe -grid sram_$name -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid sram_$name -layers {M4 M5}
  add_pdn_connect -grid sram_$name -layers {M5 M6}
  add_pdn_connect -grid sram_$name -layers {M6 M7} -cut_pitch {0.08 0.08}
}

pdngen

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
