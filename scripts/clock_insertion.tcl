# ============================================================================
# clock_insertion.tcl: det_clk insertion, skew and port register spread
# ============================================================================

# Usage: openroad -no_init -exit scripts/clock_insertion.tcl with DB_FILE set,
# and optionally CORNER (SS, the default, TT or FF), SPEF_FILE (parasitics of
# that corner), LIMIT_PS (default 350) and PLATFORM_DIR (default
# build/platform, for the wire RC estimate).
set db_file  $::env(DB_FILE)
set limit_ps [expr {[info exists ::env(LIMIT_PS)] ? $::env(LIMIT_PS) : 350.0}]
set spef     [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform"}]
set corner   [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

proc finish {verdict message} {
  puts "$verdict clock_insertion $message"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Corner views
# Every threshold voltage is read, so any swap made by repair is timed; the
# SRAMs have one typical view.
if {$corner ni {SS TT FF}} {
  finish FAIL "unknown corner $corner"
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
read_db $db_file
set block [ord::get_db_block]

# Clock alone
# The pin is driven by an ideal edge and no derate is applied, so the figure
# is the block's own insertion delay from its det_clk pin.
create_clock -name det_clk -period 1176 [get_ports det_clk]
set_propagated_clock [all_clocks]

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF $spef"

  # Every loaded net must be annotated; drivers with no load (the tree's
  # dummy loads) may have no parasitics.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    finish FAIL "[llength $unannotated] loaded nets without parasitics in $spef, among them [lrange $unannotated 0 2]"
  }
} else {
  source [file join $platform setRC.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires at M5 RC"
}

# Sinks: register clock pins and SRAM clock pins
# Spare flops have their clock pin tied low, so no clock reaches them and
# they are never sinks here.
set sinks {}
foreach pin [all_registers -clock det_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match ICG* $master] && ![string match fakeram* $master]} {
    lappend sinks $pin
  }
}
set register_count [llength $sinks]
set sram_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet [$inst getName]/clk]
    if {[llength $pin] != 1} {
      finish FAIL "no clk pin on SRAM [$inst getName]"
    }
    lappend sinks $pin
    incr sram_count
  }
}
if {$register_count == 0 || $sram_count != 21} {
  finish FAIL "sinks not found: $register_count registers and $sram_count SRAMs on det_clk"
}

# Insertion delay
set arrivals {}
set unclocked 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival] || $arrival > 1e20} {
    incr unclocked
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {$unclocked} {
  finish FAIL "$unclocked sinks have no det_clk arrival"
}
set arrivals [lsort -real -index 1 $arrivals]
set minimum [lindex $arrivals 0 1]
set maximum [lindex $arrivals end 1]
set over 0
foreach item $arrivals {
  if {[lindex $item 1] > $limit_ps} {
    incr over
  }
}

# Report
puts "clock_insertion: $db_file, parasitics $parasitics"
puts "clock_insertion: $register_count register and $sram_count SRAM clock pins on det_clk"
puts [format "clock_insertion: insertion %.1f to %.1f ps, %d sinks over %.0f ps" $minimum $maximum $over $limit_ps]
puts "clock_insertion: latest sinks"
foreach item [lrange [lreverse $arrivals] 0 9] {
  puts [format "clock_insertion:   %8.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}
puts "clock_insertion: earliest sinks"
foreach item [lrange $arrivals 0 4] {
  puts [format "clock_insertion:   %8.1f ps  %s" [lindex $item 1] [lindex $item 0]]
}
set sram_arrivals {}
foreach item $arrivals {
  if {[string match */clk [lindex $item 0]]} {
    lappend sram_arrivals [lindex $item 1]
  }
}
puts [format "clock_insertion: SRAM clock pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

# Register skew and port registers
# The west and east neighbours budget from the mean register arrival, so
# the registers on paths from and to their ports are given against it.
set registers {}
foreach item $arrivals {
  if {[string match */CLK [lindex $item 0]]} {
    dict set registers [lindex $item 0] [lindex $item 1]
  }
}
set times [dict values $registers]
set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "clock_insertion: %s registers %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $corner \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
set west_east_inputs  [get_ports {smp_valid smp_first smp_last smp_data[*] llr_ready[*]}]
set west_east_outputs [get_ports {smp_ready llr_valid[*] llr_data[*]}]
set_input_delay  0 -clock det_clk $west_east_inputs
set_output_delay 0 -clock det_clk $west_east_outputs
set edge_pins {}
foreach path [find_timing_paths -from $west_east_inputs -group_path_count 100000 -endpoint_path_count 1] {
  lappend edge_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to $west_east_outputs -group_path_count 100000 -endpoint_path_count 100 \
                -unique_paths_to_endpoint] {
  lappend edge_pins [get_property $path startpoint]
}
set port_offsets {}
foreach pin $edge_pins {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} {
    continue
  }
  set clock_pin [get_full_name $cell]/CLK
  if {[dict exists $registers $clock_pin]} {
    dict set port_offsets $clock_pin [expr {[dict get $registers $clock_pin] - $mean}]
  }
}
if {![dict size $port_offsets]} {
  finish FAIL "no registers found on the west and east port paths"
}
set offsets [lsort -real -stride 2 -index 1 $port_offsets]
puts [format "clock_insertion: %s port registers %d, %+.1f to %+.1f ps from the mean" $corner \
  [dict size $port_offsets] [lindex $offsets 1] [lindex $offsets end]]
foreach {pin offset} [concat [lrange $offsets 0 5] [lrange $offsets end-5 end]] {
  puts [format "clock_insertion:   %+8.1f ps  %s" $offset $pin]
}

set figure [format "%s max %.1f ps, min %.1f ps, limit %.0f ps, %d sinks" $corner $maximum $minimum $limit_ps [llength $arrivals]]
if {$over} {
  finish FAIL "$figure, $over over the limit"
}
finish PASS $figure
