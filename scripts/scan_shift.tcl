# ============================================================================
# scan_shift.tcl: netlist and traced scan chains from a database
# ============================================================================

# Usage: openroad -no_init -exit scripts/scan_shift.tcl with DB_FILE and
# OUT_DIR set, and optionally CASE_FILE, a script sourced after loading to
# alter the design. Writes OUT_DIR/netlist.v and OUT_DIR/chains.txt.
set db_file $::env(DB_FILE)
set out_dir $::env(OUT_DIR)
read_db $db_file
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}
set block [ord::get_db_block]

# Chain clocks
set chain_clocks {det_clk det_clk det_clk det_clk det_clk det_clk det_clk ring_clk}

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "scan_shift: $message"
}

# Netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $out_dir netlist.v]

# Buffers and inverters that a scan or clock path may pass
proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Scan inputs and scan outputs that a net reaches through repeaters, each
# with the number of inversions on the way
proc scan_loads {net parity {depth 0}} {
  set loads {}
  if {$depth > 64} {
    return $loads
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $parity]
      continue
    }
    set kind [repeater_kind $inst]
    if {$kind eq ""} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set next_parity [expr {$kind eq "inverter" ? 1 - $parity : $parity}]
    lappend loads {*}[scan_loads [$output getNet] $next_parity [expr {$depth + 1}]]
  }
  return $loads
}

# Clock port behind a clock pin, through repeaters and clock gates
proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      set input ""
      if {[repeater_kind $driver] ne ""} {
        set input A
      } elseif {[string match ICG* $master]} {
        set input CLK
      }
      if {$input ne ""} {
        set iterm [$driver findITerm $input]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
        }
      }
    }
  }
  set ::root_of($net) $root
  return $root
}

# Scan flops
# Spare flops (spare_*) have SI, SE and CLK tied low and stay off the
# chains; they are counted apart. A spare flop that a metal fix put to use
# stays off the chains too, with SI and SE on a tie-low, so that its D is
# always the functional input.
proc tied_low {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIELO* [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set scan_flops {}
set spare_flops 0
set used_spares {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    set output [$inst findITerm QN]
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      lappend used_spares [$inst getName]
      foreach pin {SI SE} {
        if {![tied_low [$inst findITerm $pin]]} {
          fail "spare flop [$inst getName] is in use, and its $pin is not on a tie-low"
        }
      }
    }
  } else {
    lappend scan_flops $inst
  }
}
puts "scan_shift: [llength $scan_flops] scan flops and $spare_flops spare flops in $db_file"
if {[llength $used_spares]} {
  puts "scan_shift: [llength $used_spares] spare flops in use, off the chains: [join $used_spares]"
}

# Chains, traced from each scan input
set channel [open [file join $out_dir chains.txt] w]
set on_chain 0
set lengths  {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set expected_clock [lindex $chain_clocks $index]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $index: no scan_in\[$index\] port or net"
    continue
  }
  set net    [$bterm getNet]
  set parity 0
  set length 0
  set clocks {}
  set ending ""
  while {1} {
    set loads [scan_loads $net $parity]
    if {[llength $loads] != 1} {
      set names {}
      foreach load $loads {
        lappend names [[lindex $load 1] getName]
      }
      if {[llength $loads] == 0} {
        fail "chain $index: broken after $length flops at net [$net getName], which reaches no scan input or scan_out"
      } else {
        fail "chain $index: net [$net getName] after $length flops reaches [llength $loads] scan inputs or outputs ([lrange $names 0 3])"
      }
      break
    }
    lassign [lindex $loads 0] kind object parity
    if {$kind eq "port"} {
      set ending [$object getName]
      break
    }
    if {[info exists chain_of($object)]} {
      fail "chain $index: loops back to [$object getName]"
      break
    }
    set chain_of($object) $index
    incr length
    set clock [clock_root [[$object findITerm CLK] getNet]]
    dict incr clocks $clock
    if {$clock ne $expected_clock} {
      fail "chain $index: flop $length ([$object getName]) is clocked by '$clock', not $expected_clock"
    }
    if {[$object findITerm QN] ne "NULL"} {
      set output [$object findITerm QN]
      set parity [expr {1 - $parity}]
    } else {
      set output [$object findITerm Q]
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
      fail "chain $index: flop $length ([$object getName]) has no output net"
      break
    }
  }
  if {$ending eq ""} {
    continue
  }
  if {$ending ne "scan_out\[$index\]"} {
    fail "chain $index: ends on $ending"
    continue
  }
  incr on_chain $length
  dict lappend lengths $expected_clock $length
  puts "scan_shift: chain $index traced, $length flops on [dict keys $clocks], [expr {$parity ? "inverting" : "non-inverting"}]"
  puts $channel "$index $expected_clock $length $parity"
}
close $channel

# Chains of a domain balanced within one flop
dict for {clock domain_lengths} $lengths {
  set shortest [tcl::mathfunc::min {*}$domain_lengths]
  set longest  [tcl::mathfunc::max {*}$domain_lengths]
  if {$longest - $shortest > 1} {
    fail "chains on $clock are not balanced: $shortest to $longest flops"
  }
}

# Every scan flop on a chain
if {$on_chain != [llength $scan_flops]} {
  set missing {}
  foreach inst $scan_flops {
    if {![info exists chain_of($inst)]} {
      lappend missing [$inst getName]
    }
  }
  fail "[llength $missing] scan flops on no chain, among them [lrange $missing 0 2]"
}

if {[llength $failures]} {
  exit 1
}
