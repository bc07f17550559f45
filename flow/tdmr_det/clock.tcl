# ============================================================================
# clock.tcl: tdmr_det clock tree, trunk and SRAM clock taps
# ============================================================================

# Wire model
# The tree is estimated and routed on M5 and above, whose resistance is a
# third of the platform's default clock wire.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

set block [ord::get_db_block]
set clock_root_cell  BUFx16f_ASAP7_75t_L
set clock_buffers    {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set sram_clock_cell  BUFx12f_ASAP7_75t_L

# SRAM clock pins
# Each SRAM clock pin loads 25 fF. The pins leave the net while the tree is
# built and later get a buffer each, tapped from the register tree.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Trunk
# The det_clk pin drives one wire north to the root buffers, which the
# tree builder places at the center of the sinks; the wire is the trunk and
# is estimated and routed on M5 and above. A buffer at the pin would add
# about 35 ps to every sink.

# Tree
# Leaf clusters of up to 25 registers within 40 um. Larger clusters left
# the last level of the tree driving up to 17 leaves over 400 um of wire,
# 120 ps slower at the far leaves.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_cell \
  -sink_clustering_enable \
  -sink_clustering_size 25 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -apply_ndr none

# Ungated tree buffers
# A buffer qualifies when it reaches the det_clk pin through buffers alone;
# a net behind a clock gate would stop the SRAM's clock with the gate.
proc ungated_buffer {inst} {
  for {set depth 0} {$depth < 24} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "det_clk"}]
    }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Tree navigation
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Buffers above a clock net, nearest first; each one's input net is a tap
proc ancestor_buffers {net depth} {
  set found {}
  for {set level 0} {$level < $depth} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Centre of the VDD and VSS strap pair nearest x whose rail stacks both
# lie in the row segment at y, or x itself where no pair does
proc stack_pair_centre {block pairs x y} {
  set best -1
  set centre $x
  foreach pair $pairs {
    lassign $pair low high
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y < [$box yMin] || $y >= [$box yMax] || $low < [$box xMin] || $high > [$box xMax]} {
        continue
      }
      set distance [expr {abs(($low + $high) / 2 - $x)}]
      if {$best < 0 || $distance < $best} {
        set best   $distance
        set centre [expr {($low + $high) / 2}]
      }
    }
  }
  return $centre
}

proc distance_um {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [ord::dbu_to_microns [expr {abs($inst_x - $x) + abs($inst_y - $y)}]]
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clock taps
# Each SRAM clock is set about 40 ps ahead of the leaf of the register tree
# nearest its clock pin, which covers most of the macro's 50 ps input hold.
# Its buffer stands at the clock pin, and the tap is the net one to five
# levels above that leaf that gives the lead nearest 40 ps. Only nets that
# pass within 60 um are tapped, since a long branch on a net high in the
# tree would delay every register below it.
set sram_lead_ps 40.0
set tap_reach_um 60.0

# SRAM clock buffers between rail stacks
# A buffer set at its clock pin ends a short rail segment in the channel
# beside the SRAM, and its supply current then runs along the M1 and M2
# rails to the segment's one stack of each net (4.5 mV of VSS drop in run
# clean_second). Each buffer is centred between the nearest VDD and VSS M7
# straps instead, whose rail stacks are then 1.3 um from it.
set strap_centres {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        dict lappend strap_centres $net [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
set strap_pairs {}
set pair_span [ord::microns_to_dbu 2.56]
foreach vdd [dict get $strap_centres VDD] {
  foreach vss [dict get $strap_centres VSS] {
    if {abs($vss - $vdd) == $pair_span} {
      lappend strap_pairs [list [expr {min($vdd, $vss)}] [expr {max($vdd, $vss)}]]
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && [ungated_buffer $inst]} {
    lappend leaves $inst
  }
}
set sram_taps {}
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set best -1
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best < 0 || $distance < $best} {
      set best    $distance
      set nearest $leaf
    }
  }
  set name   [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_cell] clock_sram_$name]
  set net    [odb::dbNet_create $block det_clk_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set width  [[$buffer getMaster] getWidth]
  set centre [stack_pair_centre $block $strap_pairs [expr {round($x)}] [expr {round($y)}]]
  $buffer setLocation [expr {$centre - $width / 2}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set local [pin_arrival $nearest Y]
  set taps {}
  foreach ancestor [ancestor_buffers [[$nearest findITerm Y] getNet] 5] {
    if {[llength $taps] && [distance_um $ancestor $x $y] > $tap_reach_um} {
      break
    }
    lappend taps [[$ancestor findITerm A] getNet]
  }
  lappend sram_taps [list $sram $buffer $local $taps]
}

# Each level is tried for every SRAM at once, and the best kept.
set leads {}
for {set level 0} {$level < 5} {incr level} {
  foreach item $sram_taps {
    lassign $item sram buffer local taps
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $taps [expr {min($level, [llength $taps] - 1)}]]
  }
  estimate_parasitics -placement
  foreach item $sram_taps {
    lassign $item sram buffer local taps
    dict set leads [$sram getName] $level [expr {$local - [pin_arrival $sram clk]}]
  }
}
foreach item $sram_taps {
  lassign $item sram buffer local taps
  set best -1
  dict for {level lead} [dict get $leads [$sram getName]] {
    if {$best < 0 || abs($lead - $sram_lead_ps) < $best} {
      set best   [expr {abs($lead - $sram_lead_ps)}]
      set chosen $level
    }
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex $taps [expr {min($chosen, [llength $taps] - 1)}]]
  puts [format "clock: %s tapped %d levels above its leaf, %.1f ps ahead" [$sram getName] [expr {$chosen + 1}] \
    [dict get $leads [$sram getName] $chosen]]
}
estimate_parasitics -placement

# Port registers
# The port budgets count from the mean register arrival, so the registers
# at the west, east and scan ports are reported against it. Moving their
# clock pins up the tree was tried and left out, since the moved registers
# loaded nets high in the tree and delayed those nets' other leaves.
set arrivals {}
foreach pin [all_registers -clock det_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Registers reached from a net through at most four gates, in either direction
proc edge_registers {net direction depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$direction eq "fanout" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" &&
            ($direction eq "fanout" ? [$other isOutputSignal] : [$other isInputSignal])} {
          lappend found {*}[edge_registers $next $direction [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(smp_|llr_|scan_in|scan_out)} $name]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "fanout" : "fanin"}]
  foreach inst [edge_registers [$bterm getNet] $direction 4] {
    if {[clock_root $inst] eq "det_clk"} {
      dict set port_registers [$inst getName] $inst
    }
  }
}

estimate_parasitics -placement
set spread {}
set offsets {}
foreach inst [dict values $port_registers] {
  set offset [expr {[pin_arrival $inst CLK] - $mean}]
  lappend spread $offset
  lappend offsets [list $offset [$inst getName] [[$inst findITerm CLK] getNet]]
}
foreach item [lrange [lsort -real -decreasing -index 0 $offsets] 0 4] {
  lassign $item offset name net
  puts [format "clock: port register %s %+.1f ps on %s" $name $offset [$net getName]]
}
puts [format "clock: %d port registers, %.1f to %.1f ps from the mean of %.1f ps" \
  [dict size $port_registers] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $mean]
global_connect
