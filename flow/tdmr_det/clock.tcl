# ============================================================================
# clock.tcl: tdmr_det clock trunk, region trees and SRAM clocks
# ============================================================================

# Wire model
# Region trees are estimated on M5, and the trunk and upper tree are routed
# on the clock layers above the signal tracks.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set trunk_cell   BUFx16f_ASAP7_75t_L
set chain_cell   BUFx8_ASAP7_75t_L
set sram_cell    BUFx12f_ASAP7_75t_L
set tree_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc new_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$input_net ne "NULL"} {
    [$inst findITerm A] connect $input_net
  }
  [$inst findITerm Y] connect $net
  place_at $inst $x $y
  return $inst
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_arrival {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

proc pin_arrival_fast {inst pin} {
  return [get_property [get_pins [$inst getName]/$pin] arrival_min_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Register clock pins on a net, through clock gates
proc gated_sinks {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found {*}[gated_sinks [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

# SRAM clock pins
# The pins leave the net while the trees are built and later get a buffer
# chain each from their region's root.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# Clock gates by their leaves
# Each gate stands at the centre of the registers it clocks, so that its
# gated net is as short as an ungated leaf of the same region.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set leaves [gated_sinks [output_net $inst]]
    lassign [centroid $leaves] x y
    place_at $inst $x $y
    lappend gated_nets [output_net $inst]
  }
}

# Regions
# The four bands west to east as the floorplan places them, the ECS band in
# two columns, each split at the centreline into the lane 0 (north) and
# lane 1 (south) halves.
set core [$block getCoreArea]
set west_edge   [expr {[$core xMin] + [ord::microns_to_dbu $west_band_um]}]
set centre_edge [expr {$west_edge + [ord::microns_to_dbu $center_band_um]}]
set east_edge   [expr {[$core xMax] - [ord::microns_to_dbu $east_band_um]}]
set ecs_middle  [expr {($centre_edge + $east_edge) / 2}]
set centre_y    [expr {([$core yMin] + [$core yMax]) / 2}]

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

# Lane units take their lane's half wherever a register stands, so that a
# register pair of one lane never spans two regions. In run clean_eleventh
# a splitter issue and read pair straddled the centreline and paid 41 ps of
# skew at FF between west_north and west_south.
# Each ECS expand gate clocks the registers that take stage A from the
# branch-metric products, so it hangs on the west ECS region of its lane and
# shares that region's root with the registers that launch into it.
proc sink_region {inst} {
  set name [string map {"\\" ""} [$inst getName]]
  lassign [$inst getLocation] x y
  set region [region_of $x $y]
  if {[regexp {^u_(?:split\.g_lane\[(\d)\]|bm(\d)|ecs(\d)|trace(\d))\.} $name -> a b c d]} {
    set band [regsub {_(north|south)$} $region ""]
    if {[regexp {^u_ecs\d\.u_expand_gate\.} $name]} {
      set band ecs_west
    }
    set region ${band}_[expr {"$a$b$c$d" == 0 ? "north" : "south"}]
  }
  return $region
}

set clock_net [$block findNet det_clk]
set region_sinks {}
foreach iterm [$clock_net getITerms] {
  dict lappend region_sinks [sink_region [$iterm getInst]] $iterm
}

# Trunk
# The det_clk pin drives a buffer beside it, which drives one branch buffer
# per region, all of one cell and all placed at the core centre. Each
# branch runs to its region's root at the centre of the region's sinks.
set pin_box [[lindex [[$block findBTerm det_clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set hub_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set trunk_pin [new_buffer $trunk_cell clock_trunk_pin $clock_net $pin_x [expr {[$core yMin] + 2000}]]

# Macro bends
# A branch whose straight run from the hub to its root crosses an SRAM
# takes a buffer beyond the SRAM's corner on the root's side, so that it
# runs round the SRAM band, whose M6 tracks the denser straps take. In run
# dev_d1 the west_south branch crossed the predictor table, and global
# route sent 96 um of it on M2 to M4 (19 ps later than estimated).
proc crossed_macro {block x0 y0 x1 y1} {
  set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / 1000))}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set step 0} {$step <= $steps} {incr step} {
      set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
      set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        return $inst
      }
    }
  }
  return NULL
}

set bend_gap [ord::microns_to_dbu 4.0]
set roots {}
dict for {region sinks} $region_sinks {
  set branch [new_buffer $trunk_cell clock_branch_$region [output_net $trunk_pin] $hub_x $centre_y]
  lassign [centroid $sinks] x y
  set source [output_net $branch]
  set macro [crossed_macro $block $hub_x $centre_y $x $y]
  if {$macro ne "NULL"} {
    set box [$macro getBBox]
    set bend_x [expr {$hub_x > ([$box xMin] + [$box xMax]) / 2 ? [$box xMax] + $bend_gap : [$box xMin] - $bend_gap}]
    set bend_y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $bend_gap : [$box yMax] + $bend_gap}]
    set bend [new_buffer $trunk_cell clock_bend_$region $source $bend_x $bend_y]
    set source [output_net $bend]
    puts [format "clock: branch %s bends round %s at (%.1f, %.1f) um" $region [$macro getName] \
      [ord::dbu_to_microns $bend_x] [ord::dbu_to_microns $bend_y]]
  }
  dict set roots $region [new_buffer $trunk_cell clock_root_$region $source $x $y]
}

# ring_clk pin buffer
# The pin's own net stays short, so that the edge into the tree is sharp.
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_net [$block findNet ring_clk]
set ring_root [new_buffer $trunk_cell clock_root_ring NULL \
  [expr {([$ring_box xMin] + [$ring_box xMax]) / 2}] [expr {[$core yMax] - 2000}]]
dict set region_sinks ring [$ring_net getITerms]
[$ring_root findITerm A] connect $ring_net

# Register and gate trees
# Each root drives two buffers beside it. One carries the region's ungated
# registers and the other drives its clock gates directly. The tree builder
# builds below the first and below each gate. A tree above the gates as
# well put two more levels ahead of every gated register, and every other
# group was padded to match (trial a7, 66.7 ps of skew against 42.3 ps).
# The ring_clk gates, spread over the north strip, keep a tree of their
# own, since their head alone left 121 ps of slew at them on global route.
set heads {}
dict for {region sinks} $region_sinks {
  set root [expr {$region eq "ring" ? $ring_root : [dict get $roots $region]}]
  lassign [$root getLocation] x y
  set registers [new_buffer $trunk_cell clock_registers_$region [output_net $root] $x $y]
  set gates     [new_buffer $trunk_cell clock_gates_$region [output_net $root] $x $y]
  set gate_count 0
  foreach iterm $sinks {
    $iterm disconnect
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm connect [output_net $gates]
      incr gate_count
    } else {
      $iterm connect [output_net $registers]
    }
  }
  if {!$gate_count} {
    odb::dbNet_destroy [output_net $gates]
    odb::dbInst_destroy $gates
    set gates NULL
  }
  dict set heads $region [list $root $registers $gates]
}

# Distant clock gates
# Gates more than 25 um from their head take their clock from a head of
# their own, driven by the root and placed at the centre of the distant
# gates within 20 um of the farthest. In run clean_eleventh two u_ecs1
# merge-thread gates stood 35 um from their head and read 82.5 ps of clock
# slew at SS against the 85 ps limit. A repeater below the head instead
# made them the latest group of their region, 15 ps later (trial far_r1).
set far_um    25.0
set group_um  20.0
set far_heads {}
dict for {region item} $heads {
  lassign $item root registers gates
  if {$region eq "ring" || $gates eq "NULL"} {
    continue
  }
  lassign [$gates getLocation] head_x head_y
  set far {}
  foreach iterm [[output_net $gates] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $head_x) + abs($y - $head_y)}]]
    if {$distance > $far_um} {
      lappend far [list $distance $iterm]
    }
  }
  set far [lsort -real -decreasing -index 0 $far]
  set count 0
  while {[llength $far]} {
    lassign [[lindex $far 0 1] getInst] farthest
    lassign [$farthest getLocation] far_x far_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign [[lindex $entry 1] getInst] inst
      lassign [$inst getLocation] x y
      if {[ord::dbu_to_microns [expr {abs($x - $far_x) + abs($y - $far_y)}]] <= $group_um} {
        lappend group [lindex $entry 1]
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    lassign [centroid $group] x y
    set repeater [new_buffer $trunk_cell clock_far_gates_${region}_$count [output_net $root] $x $y]
    dict lappend far_heads $region $repeater
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [output_net $repeater]
    }
    puts [format "clock: %s far gates %d on repeater %d" $region [llength $group] $count]
    incr count
  }
}

# Gate clock pins of a region, below its gate head and far-gate heads
proc gate_inputs {region gates} {
  set nets [list [output_net $gates]]
  if {[dict exists $::far_heads $region]} {
    lappend nets {*}[lmap head [dict get $::far_heads $region] {output_net $head}]
  }
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set tree_nets {}
dict for {region item} $heads {
  lassign $item root registers gates
  lappend tree_nets [output_net $registers]
  if {$region eq "ring" && $gates ne "NULL"} {
    lappend tree_nets [output_net $gates]
  }
}
lappend tree_nets {*}$gated_nets
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list $tree_buffers \
  -root_buf $trunk_cell \
  -sink_clustering_enable \
  -sink_clustering_size 25 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none
set_propagated_clock [all_clocks]

# Leaf drivers
# A leaf buffer more than 10 um from the centre of its registers moves
# there. In run clean_ninth the tree builder left one u_trace0 job-entry
# leaf buffer 34.7 um east of its eight registers, which read 71.2 ps at
# SS on the global-route estimate and 64.8 ps at TT on the final layout.
centre_leaf_drivers cts 10.0
estimate_parasitics -placement

# Slow nets
# Nets that the builder left over the register or tree slew target are
# split before any balancing, which then counts their buffers.
split_slow_leaves cts 60.0 BUFx12f_ASAP7_75t_L 75.0
estimate_parasitics -placement

# Register clock pins below a net, through buffers and gates
proc gated_sinks_deep_all {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]} {
      lappend found {*}[gated_sinks_deep_all [output_net $inst]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $iterm
    }
  }
  return $found
}

proc sink_mean {net} {
  return [mean [lmap iterm [gated_sinks_deep_all $net] {pin_arrival [$iterm getInst] CLK}]]
}

# Pad chains
# A chain of pads stands ahead of an input pin, and the pin takes its
# clock from the net before the chain or from the output of any pad.
proc pad_chain {iterm length name {cell BUFx4f_ASAP7_75t_L}} {
  lassign [[$iterm getInst] getLocation] x y
  set source [$iterm getNet]
  set pads {}
  set net $source
  for {set count 0} {$count < $length} {incr count} {
    set pad [new_buffer $cell ${name}_$count $net $x [expr {$y + ($count + 1) * 1080}]]
    lappend pads $pad
    set net [output_net $pad]
  }
  return [list $iterm $source $pads]
}

proc use_pads {chain count} {
  lassign $chain iterm source pads
  $iterm disconnect
  $iterm connect [expr {$count ? [output_net [lindex $pads [expr {$count - 1}]]] : $source}]
}

proc keep_pads {chain count} {
  use_pads $chain $count
  lassign $chain iterm source pads
  foreach pad [lrange $pads $count end] {
    odb::dbNet_destroy [output_net $pad]
    odb::dbInst_destroy $pad
  }
}

proc nearest {choices target} {
  set best -1
  dict for {count time} $choices {
    if {$best < 0 || abs($time - $target) < $best} {
      set best [expr {abs($time - $target)}]
      set chosen $count
    }
  }
  return $chosen
}

# Gated and ungated leaves
# Within a region the ungated registers and each gate's registers take
# zero to six pads, whichever brings their mean arrival nearest the
# latest of them without pads.
set chains {}
dict for {region item} $heads {
  lassign $item root registers gates
  dict set chains $region registers [list [output_net $registers] \
    [pad_chain [$registers findITerm A] 6 clock_pad_registers_$region]]
  if {$gates ne "NULL"} {
    foreach iterm [gate_inputs $region $gates] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal]} {
        set name [string map [list . _ "\\" "" "\[" _ "\]" _] [$inst getName]]
        dict set chains $region $name [list [output_net $inst] [pad_chain $iterm 6 clock_pad_$name]]
      }
    }
  }
}
set arrivals {}
for {set count 0} {$count <= 6} {incr count} {
  dict for {region groups} $chains {
    dict for {group item} $groups {
      use_pads [lindex $item 1] $count
    }
  }
  estimate_parasitics -placement
  dict for {region groups} $chains {
    dict for {group item} $groups {
      dict set arrivals $region $group $count [sink_mean [lindex $item 0]]
    }
  }
}
set expand_groups {}
dict for {region groups} $chains {
  set target [tcl::mathfunc::max {*}[lmap group [dict keys $groups] {dict get $arrivals $region $group 0}]]
  dict for {group item} $groups {
    if {[string match *_u_expand_gate_* $group]} {
      dict set expand_groups $group $item
      continue
    }
    set used [nearest [dict get $arrivals $region $group] $target]
    keep_pads [lindex $item 1] $used
    puts [format "clock: %s %s with %d pads, %.1f ps against %.1f ps" $region $group $used \
      [dict get $arrivals $region $group $used] $target]
  }
}
estimate_parasitics -placement

# Expand gates
# The registers of an ECS expand gate take stage A from the branch-metric
# registers, so the gate takes the pads that bring its registers' mean
# arrival nearest the mean arrival of the branch-metric registers that
# launch into them. In run clean_eleventh the worst setup path ran from
# u_bm0.step_4[24] into u_ecs0.beat_b[231] and paid 62 ps of skew.
dict for {group item} $expand_groups {
  lassign $item net chain
  set inputs {}
  foreach iterm [gated_sinks_deep_all $net] {
    lappend inputs [get_pins [[$iterm getInst] getName]/D]
  }
  set launchers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[string match u_bm* [get_full_name $pin]] && [get_property $pin lib_pin_name] eq "CLK"} {
      dict set launchers [get_full_name $pin] $pin
    }
  }
  if {![dict size $launchers]} {
    error "clock: no branch-metric register launches into $group"
  }
  set times {}
  for {set count 0} {$count <= 6} {incr count} {
    use_pads $chain $count
    estimate_parasitics -placement
    dict set times $count [sink_mean $net]
  }
  set launch [mean [lmap pin [dict values $launchers] {get_property $pin arrival_max_rise}]]
  set used [nearest $times $launch]
  keep_pads $chain $used
  puts [format "clock: %s with %d pads, %.1f ps against %.1f ps, the mean of %d launching registers" \
    $group $used [dict get $times $used] $launch [dict size $launchers]]
}
estimate_parasitics -placement

# Region balance
# Each branch takes zero to five pads ahead of its root, whichever brings
# its region's mean arrival nearest the latest region's. The pads are
# strong, since the SRAM chains of a region may hang on the last one.
set region_chains {}
dict for {region root} $roots {
  dict set region_chains $region [pad_chain [$root findITerm A] 5 clock_pad_$region BUFx12f_ASAP7_75t_L]
}
set means {}
for {set count 0} {$count <= 5} {incr count} {
  dict for {region chain} $region_chains {
    use_pads $chain $count
  }
  estimate_parasitics -placement
  dict for {region root} $roots {
    dict set means $region $count [sink_mean [output_net $root]]
  }
}
set latest [tcl::mathfunc::max {*}[lmap region [dict keys $roots] {dict get $means $region 0}]]
dict for {region chain} $region_chains {
  set used [nearest [dict get $means $region] $latest]
  keep_pads $chain $used
  puts [format "clock: region %s with %d pads, mean %.1f ps against %.1f ps" $region $used \
    [dict get $means $region $used] $latest]
}
estimate_parasitics -placement

# SRAM clocks
# Each SRAM clock is a chain of buffers from its region's root to a buffer
# at the clock pin, with the count that sets it nearest the lead at FF
# below the mean arrival of the registers that its read data enters.
set sram_lead_ps 40.0

# Registers reached from a net through at most four gates
proc reading_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$depth > 0 && ![[$inst getMaster] isBlock]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend found {*}[reading_registers [$other getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# Strap pairs for the SRAM clock buffers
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


set chains {}
foreach pin $sram_clock_pins {
  set sram [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set root [dict get $roots [region_of $x $y]]
  set readers {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend readers {*}[reading_registers [$iterm getNet] 4]
    }
  }
  set readers [lsort -unique $readers]
  if {![llength $readers]} {
    error "clock: no register reads [$sram getName]"
  }
  set name   [string map {. _} [$sram getName]]
  set pin_x  [stack_pair_centre $block $strap_pairs [expr {round($x)}] [expr {round($y)}]]
  set buffer [new_buffer $sram_cell clock_sram_$name [output_net $root] $pin_x $y]
  $pin connect [output_net $buffer]
  set stages {}
  for {set count 1} {$count <= 4} {incr count} {
    lappend stages [new_buffer $chain_cell clock_sram_${name}_$count [output_net $root] $pin_x $y]
  }
  dict set chains [$sram getName] [list $sram $root $buffer $stages $readers]
}

# Chain of one to four stages from a net at the root to the pin buffer,
# the first beside the root so that the root's nets stay short. The root's
# input net serves where the root itself is too late.
proc set_chain {root buffer stages source count} {
  lassign [$root getLocation] root_x root_y
  lassign [$buffer getLocation] pin_x pin_y
  foreach stage $stages {
    [$stage findITerm A] disconnect
  }
  set net [expr {$source eq "input" ? [[$root findITerm A] getNet] : [output_net $root]}]
  set index 1
  foreach stage [lrange $stages 0 [expr {$count - 1}]] {
    set fraction [expr {double($index - 1) / $count}]
    place_at $stage [expr {$root_x + ($pin_x - $root_x) * $fraction}] [expr {$root_y + ($pin_y - $root_y) * $fraction}]
    [$stage findITerm A] connect $net
    set net [output_net $stage]
    incr index
  }
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
}

set options {}
foreach count {1 2 3 4} {
  lappend options [list output $count]
}
foreach count {1 2} {
  lappend options [list input $count]
}
set leads {}
foreach option $options {
  dict for {name item} $chains {
    lassign $item sram root buffer stages readers
    set_chain $root $buffer $stages {*}$option
  }
  estimate_parasitics -placement
  dict for {name item} $chains {
    lassign $item sram root buffer stages readers
    set times [lmap inst $readers {pin_arrival_fast $inst CLK}]
    dict set leads $name $option [expr {[mean $times] - [pin_arrival_fast $sram clk]}]
  }
}
dict for {name item} $chains {
  lassign $item sram root buffer stages readers
  set best -1
  dict for {option lead} [dict get $leads $name] {
    if {$best < 0 || abs($lead - $sram_lead_ps) < $best} {
      set best [expr {abs($lead - $sram_lead_ps)}]
      set used $option
    }
  }
  set_chain $root $buffer $stages {*}$used
  set count [lindex $used 1]
  foreach stage [lrange $stages $count end] {
    odb::dbNet_destroy [output_net $stage]
    odb::dbInst_destroy $stage
  }
  puts [format "clock: %s on a chain of %d buffers from the root %s, %.1f ps ahead of its %d reading registers at FF" \
    $name [expr {$count + 1}] [lindex $used 0] [dict get $leads $name $used] [llength $readers]]
}
estimate_parasitics -placement

# Trunk and roots
dict for {region root} $roots {
  puts [format "clock: root %s at %.1f ps, %d registers" $region [pin_arrival $root A] \
    [llength [gated_sinks_deep_all [output_net $root]]]]
}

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
set sorted [lsort -real -decreasing -index 0 $offsets]
foreach item [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
  lassign $item offset name net
  puts [format "clock: port register %s %+.1f ps on %s" $name $offset [$net getName]]
}
puts [format "clock: %d port registers, %.1f to %.1f ps from the mean of %.1f ps" \
  [dict size $port_registers] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $mean]
global_connect
