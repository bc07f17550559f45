# ============================================================================
# views_ports.tcl: port constraints shared by both timing-model runs
# ============================================================================

# Both runs time the same ports against the same ideal edge at the clock
# pin, with no uncertainty, derate or port driver, so that the netlist with
# its SPEF and the Liberty model must give the same slack at each port.
set mode        $::env(VIEW_MODE)
set corner      $::env(VIEW_CORNER)
set port_load   4.0
set det_period  [expr {$mode eq "shift" ? 10000 : 1176}]
set ring_period 10000

proc port_clock {name} {
  if {[string match ring_* $name] || $name in {scan_in[7] scan_out[7]}} {
    return ring_clk
  }
  return det_clk
}

proc constrain_ports {} {
  create_clock -name det_clk  -period $::det_period  [get_ports det_clk]
  create_clock -name ring_clk -period $::ring_period [get_ports ring_clk]
  set_propagated_clock [all_clocks]
  if {$::mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_load $::port_load [all_outputs]

  # The reset pins have no hold check in the block's own SDC either,
  # because each passes a synchronizer.
  set_false_path -hold -from [get_ports {det_rst_n ring_rst_n}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {det_clk ring_clk scan_en VDD VSS}} {
      continue
    }
    set clock [port_clock $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# Worst setup and hold slack of the paths from each input and to each
# output, in ps, or "none" where no path is timed
proc port_slacks {} {
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {det_clk ring_clk scan_en VDD VSS}} {
      continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set row {}
    foreach delay {max min} {
      set path [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
      if {[llength $path]} {
        lappend row [format %.2f [get_property [lindex $path 0] slack]]
      } else {
        lappend row none
      }
    }
    dict set slacks $name $row
  }
  return $slacks
}
