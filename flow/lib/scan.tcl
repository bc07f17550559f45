# ============================================================================
# scan.tcl: scan flop swap and chain stitching in placement order
# ============================================================================

# Scan twin of each plain flop
proc scan_master {name} {
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(\w+)$} $name -> edge size vt]} {
    return [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  }
  return NULL
}

# Replaces every plain flop by its scan twin; SE goes to scan_en and SI
# stays open until the chains are stitched.
proc scan_swap {} {
  set block   [ord::get_db_block]
  set scan_en [$block findNet scan_en]
  set count   0
  foreach inst [$block getInsts] {
    set master [scan_master [[$inst getMaster] getName]]
    if {$master eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set twin [odb::dbInst_create $block $master ${name}__scan]
    odb::dbInst_destroy $inst
    $twin rename $name
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $scan_en
    $twin setLocation {*}$location
    incr count
  }
  puts "scan: $count flops replaced by scan flops"
}

# Clock port that reaches a flop, through clock gates and buffers
proc clock_root {inst} {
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
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Orders flops along serpentine rows of the given pitch
proc serpentine {flops pitch} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int([ord::dbu_to_microns $y] / $pitch)}]
    set key  [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitches the scan flops of each clock into its chains: the domain's flops
# are cut into equal columns by x, and each column is ordered serpentine.
proc scan_stitch {chains_by_clock buffer_master} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict lappend flops [clock_root $inst] $inst
    }
  }
  foreach {clock chains} $chains_by_clock {
    if {![dict exists $flops $clock]} {
      error "scan: no scan flops on $clock"
    }
    set domain [dict get $flops $clock]
    set count  [llength $chains]
    set keyed {}
    foreach inst $domain {
      lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x {}
    foreach item [lsort -integer -index 0 $keyed] {
      lappend by_x [lindex $item 1]
    }
    set total [llength $by_x]
    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * $total / $count}]
      set last  [expr {($i + 1) * $total / $count - 1}]
      set chain [serpentine [lrange $by_x $first $last] 10.0]

      # A chain must not end on a synchronizer's first stage, whose output
      # would then leave the block.
      for {set tail [expr {[llength $chain] - 1}]} {$tail > 0} {incr tail -1} {
        if {![string match *stage1_q* [[lindex $chain $tail] getName]]} {
          break
        }
      }
      set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

      # Chain input
      # Ports are buffered before the chains exist, so each scan input gets
      # its own buffer here, placed at the pin.
      set index [lindex $chains $i]
      set port_term [$block findBTerm "scan_in\[$index\]"]
      set port_net  [$port_term getNet]
      if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in_$index"]
        $port_term connect $port_net
      }
      set buffer   [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
      set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $previous
      set pin_box [[lindex [$port_term getBPins] 0] getBBox]
      $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
      $buffer setPlacementStatus PLACED
      foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]__qn"]
          [$inst findITerm QN] connect $previous
        }
      }

      # Chain output
      # The tie that held the port low is removed, and the chain drives the
      # port buffer in its place, or a new buffer where there is none.
      set sink [[$block findBTerm "scan_out\[$index\]"] getNet]
      set load NULL
      while {1} {
        set driver NULL
        foreach iterm [$sink getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
          break
        }
        set load [$driver findITerm A]
        set sink [$load getNet]
      }
      if {$driver ne "NULL" && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
      # A new buffer is placed at the pin, as the input buffer is. Placed at
      # the chain's last flop it drove up to 190 um of wire to the south edge.
      if {$load eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $sink
        set load [$buffer findITerm A]
        set pin_box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
        $buffer setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
        $buffer setPlacementStatus PLACED
      }
      $load disconnect
      $load connect $previous
      puts "scan: chain $index on $clock, [llength $chain] flops"
    }
  }
}

# Instance driving a net, or NULL
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Scan input pin fed by a net, directly or through repair buffers
proc scan_next_input {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set found [scan_next_input [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# Reorders each stitched chain by clock arrival once the tree is built: the
# chain visits the flops of one leaf net after another, latest leaf first,
# so that no shift hop runs from an earlier clock to a later one and needs
# a hold buffer. Within a leaf the flops stay in serpentine order.
proc scan_order_by_clock {chain_count} {
  set block [ord::get_db_block]
  set reordered 0

  # Mean register arrival of each clock
  set clock_of {}
  foreach clock [all_clocks] {
    set sum   0.0
    set count 0
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || [string match fakeram* $master]} {
        continue
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
      dict set clock_of [get_full_name $pin] [get_name $clock]
    }
    if {$count} {
      dict set mean_of [get_name $clock] [expr {$sum / $count}]
    }
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[scan_next_input $head 0] eq "NULL"} {
      set buffer NULL
      foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq "NULL"} {
        error "scan: chain $index has no first flop"
      }
      set head [[$buffer findITerm Y] getNet]
    }

    # Chain members in shift order
    set chain {}
    set net $head
    while {1} {
      set input [scan_next_input $net 8]
      if {$input eq "NULL"} {
        break
      }
      set inst [$input getInst]
      lappend chain $inst
      set net [[$inst findITerm QN] getNet]
    }
    set tail_net $net

    # Chain output: the first load past the last flop toward scan_out
    # The walk back from the port stops at a buffer that also drives other
    # loads. Such a buffer was put on the last flop's output by repair and
    # serves its functional fanout, so it must stay on that flop.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set load    [lindex [$out_net getBTerms] 0]
    set to_port 1
    while {1} {
      set driver [scan_driver $out_net]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] ||
          [llength [$out_net getITerms]] + [llength [$out_net getBTerms]] != 2} {
        break
      }
      set load    [$driver findITerm A]
      set out_net [$load getNet]
      set to_port 0
    }
    set reached $out_net
    while {$reached ne $tail_net} {
      set driver [scan_driver $reached]
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        error "scan: chain $index does not end at scan_out\[$index\]"
      }
      set reached [[$driver findITerm A] getNet]
    }

    # Groups by leaf net, latest arrival first
    set groups {}
    foreach inst $chain {
      dict lappend groups [[$inst findITerm CLK] getNet] $inst
    }
    set keyed {}
    dict for {clock_net members} $groups {
      set pin [get_pins [[lindex $members 0] getName]/CLK]
      lappend keyed [list [get_property $pin arrival_max_rise] $members]
    }
    set ordered {}
    foreach item [lsort -real -decreasing -index 0 $keyed] {
      lappend ordered {*}[serpentine [lindex $item 1] 10.0]
    }

    # A chain must not end on a synchronizer's first stage.
    for {set tail [expr {[llength $ordered] - 1}]} {$tail > 0} {incr tail -1} {
      if {![string match *stage1_q* [[lindex $ordered $tail] getName]]} {
        break
      }
    }
    set ordered [concat [lreplace $ordered $tail $tail] [list [lindex $ordered $tail]]]

    # Head near the mean arrival
    # A chain's first flop is a port register of scan_in, whose skew to the
    # mean is limited as for the data ports, but latest first it sat on the
    # latest leaf (71 ps over the mean at SS in run clean_third). The flop
    # nearest scan_in within 5 ps of the mean leads instead, and hold repair
    # pads its shift path to the late flop that follows.
    set port   [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set port_x [expr {([$port xMin] + [$port xMax]) / 2}]
    set port_y [expr {([$port yMin] + [$port yMax]) / 2}]
    set best  -1
    set first 0
    set near  -1
    for {set position 0} {$position < [llength $ordered] - 1} {incr position} {
      set inst [lindex $ordered $position]
      set pin  [get_pins [$inst getName]/CLK]
      set name [get_full_name $pin]
      if {![dict exists $clock_of $name]} {
        continue
      }
      set offset [expr {abs([get_property $pin arrival_max_rise] - [dict get $mean_of [dict get $clock_of $name]])}]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best < 0 || ($offset <= 5.0 && ($best > 5.0 || $distance < $near)) || ($best > 5.0 && $offset < $best)} {
        set best  $offset
        set first $position
        set near  $distance
      }
    }
    set ordered [linsert [lreplace $ordered $first $first] 0 [lindex $ordered $first]]

    # Stitch
    set previous $head
    foreach inst $ordered {
      set input [$inst findITerm SI]
      $input disconnect
      $input connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {!$to_port} {
      $load disconnect
    }
    $load connect $previous
    incr reordered [llength $ordered]
    puts [format "scan: chain %d reordered by clock, %d flops in %d leaf groups, head %.1f ps from the mean" \
      $index [llength $ordered] [dict size $groups] $best]
  }

  # Repair buffers left without a load
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [$output getSigType] ne "CLOCK" &&
          [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]]} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      }
    }
  }
  return $reordered
}
