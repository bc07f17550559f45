# ============================================================================
# clocks.sdc: det_clk and ring_clk by mode
# ============================================================================

# Periods and uncertainty
if {$sdc_mode eq "shift"} {
  set det_period 10000
  set det_setup  300
} else {
  set det_period 1176
  set det_setup  35
}
set ring_period 10000
set ring_setup  300
set hold_margin 8

# Detector clock
create_clock -name det_clk -period $det_period [get_ports det_clk]
set_clock_uncertainty -setup $det_setup   [get_clocks det_clk]
set_clock_uncertainty -hold  $hold_margin [get_clocks det_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup $ring_setup  [get_clocks ring_clk]
set_clock_uncertainty -hold  $hold_margin [get_clocks ring_clk]

# Clock-path slew limit of the specification, at every corner
set_max_transition -clock_path 85 [all_clocks]
