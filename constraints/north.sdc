# ============================================================================
# north.sdc: register ring ports
# ============================================================================

set north_budget  4500
set north_clock   [at_mean_arrival ring_clk]
set north_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set north_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$north_clock -max $north_budget $north_inputs
set_input_delay  {*}$north_clock -min 0             $north_inputs
set_output_delay {*}$north_clock -max $north_budget $north_outputs
set_output_delay {*}$north_clock -min 0             $north_outputs
