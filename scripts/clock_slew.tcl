# ============================================================================
# clock_slew.tcl: slew at every clock network pin
# ============================================================================

# Usage: openroad -no_init -exit scripts/clock_slew.tcl with DB_FILE,
# SPEF_FILE, MODE (func or shift) and CORNER (SS, TT or FF) set, and
# optionally LIMIT_PS (else the SDC's clock-path maximum transition),
# CASE_FILE (a script sourced before the parasitics are read) and
# WORST_COUNT (pins listed per class, default 5).
set db_file  $::env(DB_FILE)
set spef     $::env(SPEF_FILE)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set worst_count [expr {[info exists ::env(WORST_COUNT)] ? $::env(WORST_COUNT) : 5}]

proc finish {verdict message} {
  puts "$verdict clock_slew $::mode $::corner $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Corner views
# Every threshold voltage is read, so any swap made by repair is timed; the
# SRAMs have one typical view.
if {$corner ni {SS TT FF}} {
  finish FAIL "unknown corner $corner"
}
if {$mode ni {func shift}} {
  finish FAIL "unknown mode $mode"
}
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
suppress_message STA 1212
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 INVBUF_%s_%s_nldm_220122.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    set lib [file join $lib_dir asap7sc7p5t_[format $group $vt $corner]]
    if {![file exists $lib]} {
      finish FAIL "missing Liberty $lib"
    }
    lappend libs $lib
  }
}
foreach lib $libs {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram7_64x256} {
  read_liberty [file join $lib_dir $macro.lib]
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  finish FAIL "Liberty time unit is not 1 ps"
}
if {![file exists $db_file]} {
  finish FAIL "missing database $db_file"
}
read_db $db_file

# Mode constraints
set sdc_file constraints/tdmr_det_$mode.sdc
if {![file exists $sdc_file]} {
  finish FAIL "missing SDC $sdc_file"
}
source $sdc_file
set_propagated_clock [all_clocks]

# Bad input
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}

# Parasitics
# The SPEF is read after the SDC, as sign-off does, because the port
# budgets ask for arrivals and the timer keeps each net's reduced model
# from then on.
if {![file exists $spef]} {
  finish FAIL "missing SPEF $spef"
}
read_spef $spef
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
  finish FAIL "report_parasitic_annotation not understood"
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name ne "" && ![string match Found* $name]} {
    dict set unannotated [string map {\\ {}} $name] 1
  }
}

# Limit
# A limit in LIMIT_PS wins; otherwise each clock takes its own from the SDC
# as the timer holds it.
set limits {}
if {[info exists ::env(LIMIT_PS)] && $::env(LIMIT_PS) ne ""} {
  set limit_source "given"
  foreach clock [all_clocks] {
    dict set limits [get_full_name $clock] $::env(LIMIT_PS)
  }
} else {
  set limit_source "SDC"
  set written [file join [pwd] build checks clock_slew written_${mode}_$corner.sdc]
  file mkdir [file dirname $written]
  write_sdc -no_timestamp -digits 6 $written
  set stream [open $written]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {^set_max_transition\s+-clock_path\s+(?:-(?:rise|fall)\s+)?(\S+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} \
           $line -> value names]} {
      foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
          dict set limits $name $value
        }
      }
    }
  }
  foreach clock [all_clocks] {
    if {![dict exists $limits [get_full_name $clock]]} {
      finish FAIL "no clock-path maximum transition for [get_full_name $clock] in $sdc_file and no LIMIT_PS"
    }
  }
}

# Network
# Each clock is traced from its source through wires and combinational arcs
# (buffers, inverters, gate CLK to GCLK, any other logic) and stops at the
# clock pins of registers and SRAMs. Spare flops, whose clock pins are tied
# low, are on no clock network.
sta::worst_slack_cmd max

# An SRAM clock buffer is one whose output reaches an SRAM pin.
proc drives_sram {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return 1
      }
    }
  }
  return 0
}

proc pin_class {pin} {
  set inst [$pin instance]
  set cell [$inst liberty_cell]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  set port [lindex [split [get_full_name $pin] /] end]
  if {[$master isBlock]} {
    return sram_clk
  }
  if {[string match ICG* [$master getName]]} {
    return [expr {$port eq "GCLK" ? "gate_gclk" : "gate_clk"}]
  }
  if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
    set group [expr {[drives_sram [sta::sta_to_db_inst $inst]] ? "sram" : "tree"}]
    return ${group}_[expr {[sta::pin_direction $pin] eq "output" ? "output" : "input"}]
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set register 0
  while {[$edges has_next]} {
    if {[[$edges next] role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set register 1
    }
  }
  $edges finish
  return [expr {$register ? "register_clk" : "other"}]
}

set classes {input tree_input tree_output gate_clk gate_gclk sram_input sram_output sram_clk register_clk other}
set class_names {
  input        "clock input and first wire"
  tree_input   "tree buffer inputs"
  tree_output  "tree buffer outputs"
  gate_clk     "clock gate CLK"
  gate_gclk    "clock gate GCLK"
  sram_input   "SRAM clock buffer inputs"
  sram_output  "SRAM clock buffer outputs"
  sram_clk     "SRAM clk"
  register_clk "register CLK"
  other        "other logic"
}
set found {}
set loaded {}
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set waiting {}
  foreach source [$clock sources] {
    lappend waiting [list $source input $source]
  }
  for {set at 0} {$at < [llength $waiting]} {incr at} {
    lassign [lindex $waiting $at] pin class driver
    if {[dict exists $found $pin]} {
      continue
    }
    dict set found $pin [list $class $clock_name $driver]
    if {$class in {register_clk sram_clk}} {
      continue
    }
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        set role [$edge role]
        if {$role ni {wire combinational}} {
          continue
        }
        set next [$edge to_pin]
        if {$role eq "wire"} {
          dict set loaded $pin 1
        }
        if {$role eq "wire" && $class eq "input" && [$pin is_top_level_port]} {
          set next_class input
        } elseif {[$next is_top_level_port]} {
          set next_class other
        } else {
          set next_class [pin_class $next]
        }
        lappend waiting [list $next $next_class [expr {$role eq "wire" ? $pin : $next}]]
      }
      $edges finish
    }
  }
}

# Slews
set counts {}
set worst {}
set missing {}
set over {}
dict for {pin item} $found {
  lassign $item class clock_name driver
  set name [get_full_name $pin]
  dict incr counts $class
  # Drivers with no load (the tree's dummy loads) may have no parasitics.
  if {[dict exists $unannotated [get_full_name $driver]] && [dict exists $loaded $driver]} {
    lappend missing "$name (net of [get_full_name $driver] unannotated)"
    continue
  }
  set vertex [lindex [$pin vertices] end]
  set rise [expr {[$vertex slew rise max] * 1e12}]
  set fall [expr {[$vertex slew fall max] * 1e12}]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0 ||
      $rise > 1e6 || $fall > 1e6} {
    lappend missing "$name (no slew)"
    continue
  }
  set slew [expr {max($rise, $fall)}]
  set edge [expr {$rise >= $fall ? "rise" : "fall"}]
  dict lappend worst $class [list $name $slew $edge $clock_name]
  set limit [dict get $limits $clock_name]
  if {$slew > $limit} {
    lappend over [list $name $slew $edge $limit $class]
  }
}

# Report
puts "clock_slew: $db_file, mode $mode, corner $corner, SPEF $spef"
dict for {clock_name limit} $limits {
  puts [format "clock_slew: %s limit %.1f ps (%s)" $clock_name $limit $limit_source]
}
foreach class $classes {
  set count [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
  if {![dict exists $worst $class]} {
    puts [format "clock_slew: %-28s %6d pins" [dict get $class_names $class] $count]
    continue
  }
  set sorted [lsort -real -decreasing -index 1 [dict get $worst $class]]
  puts [format "clock_slew: %-28s %6d pins, worst %.1f ps" [dict get $class_names $class] $count [lindex $sorted 0 1]]
  foreach item [lrange $sorted 0 [expr {$worst_count - 1}]] {
    lassign $item name slew edge clock_name
    puts [format "clock_slew:   %7.1f ps %-4s %-8s %s" $slew $edge $clock_name $name]
  }
}

# Verdict
set problems 0
foreach class [lrange $classes 0 end-1] {
  if {![dict exists $counts $class]} {
    puts "FAIL clock_slew $mode $corner no pins of class [dict get $class_names $class]"
    incr problems
  }
}
foreach item [lrange $missing 0 19] {
  puts "FAIL clock_slew $mode $corner $item"
}
incr problems [llength $missing]
foreach class $classes {
  set listed 0
  foreach item [lsort -real -decreasing -index 1 $over] {
    lassign $item name slew edge limit item_class
    if {$item_class ne $class || [incr listed] > 10} {
      continue
    }
    puts [format "FAIL clock_slew %s %s %s %.1f ps %s over %.1f ps (%s)" $mode $corner $name $slew $edge $limit \
      [dict get $class_names $class]]
  }
  if {$listed > 10} {
    puts "FAIL clock_slew $mode $corner [expr {$listed - 10}] more [dict get $class_names $class] over the limit"
  }
}
incr problems [llength $over]
set slews [lmap item [concat {*}[dict values $worst]] {lindex $item 1}]
set figure [format "%d pins, worst %s ps" [dict size $found] \
  [expr {[llength $slews] ? [format %.1f [tcl::mathfunc::max {*}$slews]] : "none"}]]
if {$problems} {
  finish FAIL "$figure, [llength $over] over the limit, [llength $missing] without slew"
}
finish PASS $figure
