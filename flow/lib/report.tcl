# ============================================================================
# report.tcl: timing, area and congestion figures of a stage
# ============================================================================

# Writes the stage's report and a one-line summary
proc report_stage {stage} {
  set file $::out_dir/${stage}_report.txt
  set slack_ps [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]]}]
  set tns_ps   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_ps  [sta::time_sta_ui [sta::worst_slack_cmd min]]

  set block   [ord::get_db_block]
  set cells   0
  set slvt    0
  set area    0.0
  set macros  0.0
  set spares  0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $size}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
      if {[string match spare_* [$inst getName]]} {
        incr spares
        set spare_area [expr {$spare_area + $size}]
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

  set channel [open $file w]
  puts $channel [format "stage          %s" $stage]
  puts $channel [format "setup_wns_ps   %.1f" [expr {min(0, $slack_ps)}]]
  puts $channel [format "setup_tns_ps   %.1f" $tns_ps]
  puts $channel [format "hold_wns_ps    %.1f" [expr {min(0, $hold_ps)}]]
  puts $channel [format "cells          %d" $cells]
  puts $channel [format "slvt_pct       %.1f" [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $channel [format "spare_cells    %d" $spares]
  puts $channel [format "cell_area_um2  %.0f" $area]
  puts $channel [format "spare_area_um2 %.1f" $spare_area]
  puts $channel [format "macro_area_um2 %.0f" $macros]
  puts $channel [format "core_um        %.2f x %.2f" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
  puts $channel [format "utilization    %.1f" [expr {100.0 * ($area + $macros) / $core_area}]]
  close $channel

  # Worst paths, by endpoint group
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::out_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $::out_dir/${stage}_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out_dir/${stage}_electrical.txt

  puts [exec cat $file]
}

# Clock arrival at the registers and SRAMs of each clock, slow corner
proc report_clock_latency_spread {stage} {
  set channel [open $::out_dir/${stage}_latency.txt w]
  foreach clock {det_clk ring_clk} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match ICG* $master] || [string match fakeram* $master]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && $arrival < 1e6} {
        lappend times $arrival
      }
    }
    if {![llength $times]} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-8s registers %5d  min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    puts $channel $line
    puts "$stage: $line"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
      puts $channel [format "sram     %-40s %6.1f ps" [$inst getName] $arrival]
    }
  }
  close $channel
}
