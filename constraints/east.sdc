# ============================================================================
# east.sdc: LLR interface to the decoder
# ============================================================================

if {$sdc_mode eq "shift"} {
  set east_budget [expr {0.45 * $det_period}]
} else {
  set east_budget 530
}
set east_clock   [at_mean_arrival det_clk]
set east_inputs  [get_ports {llr_ready[*]}]
set east_outputs [get_ports {llr_valid[*] llr_data[*]}]

set_input_delay  {*}$east_clock -max $east_budget $east_inputs
set_input_delay  {*}$east_clock -min 0            $east_inputs
set_output_delay {*}$east_clock -max $east_budget $east_outputs
set_output_delay {*}$east_clock -min 0            $east_outputs
