# ============================================================================
# clock_leaves.tcl: split clock nets whose slew is too high
# ============================================================================

# The tree is built on placement estimates with M5 wire, but leaf nets come
# down to M1 at every register and may detour. A clock net whose worst
# register pin exceeds the register limit, or whose worst other pin (tree
# buffer, clock gate or SRAM clock buffer input) exceeds the tree limit, is
# split in two halves along its longer side, each driven by a buffer at the
# centre of its half. A net with one load gets a buffer halfway instead.
proc split_slow_leaves {stage limit_ps buffer_cell {tree_limit_ps 75.0}} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set split  {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set over 0
    set worst 0.0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin  [[$iterm getMTerm] getName]
      set slew [get_property [get_pins [$inst getName]/$pin] slew_max]
      set limit [expr {$pin eq "CLK" && ![string match ICG* [[$inst getMaster] getName]] ? $limit_ps : $tree_limit_ps}]
      lappend sinks $iterm
      set worst [expr {max($worst, $slew)}]
      if {$slew > $limit} {
        set over 1
      }
    }
    if {[llength $sinks] && $over} {
      lappend split [list $net $sinks $worst]
    }
  }

  set index 0
  foreach item $split {
    lassign $item net sinks worst
    set placed {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm $x $y]
    }
    set xs [lmap item $placed {lindex $item 1}]
    set ys [lmap item $placed {lindex $item 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set half   [expr {[llength $placed] / 2}]
    set parts  [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
    if {[llength $placed] == 1} {
      set parts [list $placed]
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [[$driver getInst] getLocation] driver_x driver_y
          lassign [lindex $placed 0] iterm x y
          set parts [list [list [list $iterm [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]]]]
        }
      }
    }
    foreach part $parts {
      set pins {}
      set sum_x 0
      set sum_y 0
      foreach item $part {
        lassign $item iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
      }
      set name ${stage}_clock_split_$index
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name $name -net_name ${name}_net
      # insert_buffer appends a number to the names, so the buffer is found
      # as the new driver of the part's first sink
      set buffer NULL
      foreach driver [[[lindex $part 0 0] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set buffer [$driver getInst]
        }
      }
      if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $buffer_cell} {
        error "$stage: clock split buffer $name was not inserted"
      }
      $buffer setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $buffer setPlacementStatus PLACED
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      incr index
    }
    puts [format "%s: clock leaf %s split, worst sink slew %.1f ps" $stage [$net getName] $worst]
  }
  return [llength $split]
}

# The tree builder places a leaf buffer at its branch point, which on a
# gated net can stand 30 to 40 um from the registers that it drives. A
# tree buffer whose loads are registers and the builder's dummy loads only
# moves, with its dummy loads, to the centre of those registers when it
# stands more than limit_um from it. No level is added, and the balancing
# that follows counts the new wires.
proc centre_leaf_drivers {stage limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  set moved 0
  set total 0
  set worst 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver    NULL
    set registers {}
    set dummies   {}
    set leaf      1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {![$iterm isInputSignal]} {
        continue
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend registers $inst
      } else {
        set leaf 0
      }
    }
    if {$driver eq "NULL" || !$leaf || ![llength $registers] || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$sum_x / [llength $registers]}]
    set y [expr {$sum_y / [llength $registers]}]
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance <= $limit} {
      continue
    }
    foreach inst [concat [list $driver] $dummies] {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    incr moved
    incr total $distance
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "%s: %d leaf drivers moved to their registers' centre, %.1f um on average, %.1f um at most" \
    $stage $moved [expr {$moved ? [ord::dbu_to_microns $total] / $moved : 0.0}] [ord::dbu_to_microns $worst]]
  return $moved
}
