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

      set index [lindex $chains $i]
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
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
      if {$load eq "NULL"} {
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $sink
        set load [$buffer findITerm A]
        $buffer setLocation {*}[[lindex $chain end] getLocation]
        $buffer setPlacementStatus PLACED
      }
      $load disconnect
      $load connect $previous
      puts "scan: chain $index on $clock, [llength $chain] flops"
    }
  }
}
