# ============================================================================
# west.sdc: sample interface from the equalizer
# ============================================================================

if {$sdc_mode eq "shift"} {
  set west_budget [expr {0.45 * $det_period}]
} else {
  set west_budget 470
}
set west_clock   [at_mean_arrival det_clk]
set west_inputs  [get_ports {smp_valid smp_first smp_last smp_data[*]}]
set west_outputs [get_ports smp_ready]

set_input_delay  {*}$west_clock -max $west_budget $west_inputs
set_input_delay  {*}$west_clock -min 0            $west_inputs
set_output_delay {*}$west_clock -max $west_budget $west_outputs
set_output_delay {*}$west_clock -min 0            $west_outputs
