# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

# Usage: openroad -exit scripts/check_floorplan.tcl with DB_FILE set, and
# optionally CASE_FILE, a script sourced after loading to alter the design.
source flow/tdmr_det/setup.tcl
set db_file $::env(DB_FILE)
read_db $db_file
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}

set block    [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set core    [$block getCoreArea]
set die     [$block getDieArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set width   [expr {$core_x1 - $core_x0}]
set height  [expr {$core_y1 - $core_y0}]

# Outline
# The die is fixed at RTL freeze (254.394 x 170.91 um, 1.5:1).
set die_width  [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
if {abs($die_width - 254.394) > 0.001 || abs($die_height - 170.91) > 0.001} {
  fail [format "outline: die %.3f x %.3f um, not the frozen 254.394 x 170.91 um" $die_width $die_height]
}
if {abs($width / $height - 1.5) > 0.02} {
  fail [format "outline: aspect %.3f, not 1.5 long side east-west" [expr {$width / $height}]]
}

# Placed utilization and keep-outs
set cell_area 0.0
set macros    {}
set cells     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set placed_utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
if {$placed_utilization > $place_density} {
  fail [format "utilization: %.1f%% placed, above the %.0f%% placement density" [expr {100 * $placed_utilization}] [expr {100 * $place_density}]]
}
# Rows stop a halo short of every macro, so no legal cell can enter one.
set halo [expr {round($macro_halo_um * [$block getDbUnitsPerMicron]) - 1}]
foreach inst $macros {
  set box     [$inst getBBox]
  set entered 0
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo &&
        [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
      incr entered
    }
  }
  if {$entered} {
    fail "keep-out: $entered rows enter the halo of [$inst getName]"
  }
}
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
if {$channels < 5} {
  fail "keep-out: $channels pin channel blockages, expected 5"
}

# Macro bands and orientation
# Sample buffers face their pair partner across a pin channel, lane 0 north;
# the table faces west on the centerline; history lo and hi face each other.
set middle [expr {($core_y0 + $core_y1) / 2}]
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set north [expr {$y0 > $middle}]
  if {[regexp {u_buffer_(\d+)} $name -> index]} {
    set lane   [expr {($index / 2) % 2}]
    set expect [expr {$index % 2 ? ($lane ? "MX" : "R0") : ($lane ? "R180" : "MY")}]
    if {$x1 > $core_x0 + $west_band_um || $north == $lane} {
      fail "macro: $name outside the west band of lane $lane"
    }
  } elseif {[regexp {u_table} $name]} {
    set expect R0
    if {$x0 < $core_x0 + $west_band_um || $x1 > $core_x0 + $west_band_um + $center_band_um ||
        abs(($y0 + $y1) / 2 - $middle) > 0.5} {
      fail "macro: $name off the centerline of the center-west band"
    }
  } elseif {[regexp {u_trace(\d)[./]u_history_\d_(lo|hi)} $name -> lane word]} {
    set expect [expr {$word eq "lo" ? ($lane ? "R180" : "MY") : ($lane ? "MX" : "R0")}]
    if {$x0 < $core_x1 - $east_band_um || $x1 > $core_x1 - $output_column_um || $north == $lane} {
      fail "macro: $name outside the east band of lane $lane"
    }
  } else {
    fail "macro: $name is not in the floorplan"
    continue
  }
  if {$orient ne $expect} {
    fail "macro: $name in $orient, expected $expect"
  }
}
if {[llength $macros] != 21} {
  fail "macro: [llength $macros] macros, expected 21"
}

# Pin sides and layers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin: $name is not placed"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side  [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  switch -glob $name {
    smp_*   { set expect {west M4} }
    llr_*   { set expect {east M4} }
    ring_*  { set expect {north M5} }
    default { set expect {south M5} }
  }
  if {[list $side $layer] ne $expect} {
    fail "pin: $name on the $side edge on $layer, expected $expect"
  }
  if {$name eq "det_clk" && abs(([um [$box xMin]] + [um [$box xMax]]) / 2 - [um [$die xMax]] / 2) > 2.0} {
    fail "pin: det_clk is not at the middle of the south edge"
  }
}

# Routing layers
if {$min_layer ne "M2" || $max_layer ne "M7"} {
  fail "layers: signals route on $min_layer to $max_layer, expected M2 to M7"
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getName] in {M8 M9 V7 V8}} {
    fail "layers: the technology still has [$layer getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        fail "layers: [$net getName] has a shape on [$layer getName]"
      }
    }
  }
}

# Scan chains
# Each chain is followed from its scan_in port through SI and QN, passing
# port and repair buffers, to its scan_out port. Chains 0 to 6 shift on
# det_clk and chain 7 on ring_clk, and every scan flop lies on one of them.

# Next scan input or scan_out port downstream of a net, through buffers
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set found [chain_next [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return {none {}}
}

# Clock port behind a flop, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach pin {CLK A} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return none
}

# Spare flops (spare_*) stay off the chains, with SI tied low.
set scan_flops  {}
set spare_flops 0
foreach inst $cells {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
set chain_clocks {0 det_clk 1 det_clk 2 det_clk 3 det_clk 4 det_clk 5 det_clk 6 det_clk 7 ring_clk}
set on_chain {}
set lengths  {}
dict for {chain clock} $chain_clocks {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  if {$net eq "NULL"} {
    fail "scan: scan_in\[$chain\] drives nothing"
    dict set lengths $chain 0
    continue
  }
  set length  0
  set last    ""
  set foreign 0
  set end     none
  while {1} {
    lassign [chain_next $net 16] kind found
    if {$kind ne "flop"} {
      set end [expr {$kind eq "port" ? $found : "none"}]
      break
    }
    if {[dict exists $on_chain [$found getName]]} {
      fail "scan: chain $chain reaches [$found getName] a second time"
      break
    }
    dict set on_chain [$found getName] $chain
    if {[clock_port $found] ne $clock} {
      incr foreign
    }
    set last [$found getName]
    set net  [[$found findITerm QN] getNet]
    incr length
    if {$net eq "NULL"} {
      break
    }
  }
  dict set lengths $chain $length
  if {$end ne "scan_out\[$chain\]"} {
    fail "scan: chain $chain ends after $length flops at $end, not at scan_out\[$chain\]"
  }
  if {$foreign} {
    fail "scan: chain $chain has flops off $clock ($foreign)"
  }
  if {[string match *stage1_q* $last]} {
    fail "scan: chain $chain ends on the synchronizer stage $last"
  }
}
set stitched [dict size $on_chain]
if {$stitched != [llength $scan_flops]} {
  fail "scan: $stitched of [llength $scan_flops] scan flops are on chains"
}
set det_lengths [lmap chain {0 1 2 3 4 5 6} {dict get $lengths $chain}]
if {[tcl::mathfunc::max {*}$det_lengths] - [tcl::mathfunc::min {*}$det_lengths] > 1} {
  fail "scan: det_clk chains are unbalanced ($det_lengths)"
}

# Verdict
# At most ten lines of each kind, so that one broken edge hides nothing else
set shown {}
foreach failure $failures {
  set kind [lindex [split $failure :] 0]
  dict incr shown $kind
  if {[dict get $shown $kind] <= 10} {
    puts "FLOORPLAN FAIL $failure"
  }
}
puts [format "check_floorplan: %d macros, %.1f%% placed, %d scan flops, %d on chains (%s), %d spare flops, %d failures" \
  [llength $macros] [expr {100 * $placed_utilization}] [llength $scan_flops] $stitched \
  [join [dict values $lengths] " "] $spare_flops [llength $failures]]
if {[llength $failures]} {
  exit 1
}
