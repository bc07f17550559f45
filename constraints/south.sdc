# ============================================================================
# south.sdc: scan ports and reset pins
# ============================================================================

# Scan chains
# Chains 0 to 6 run on det_clk and chain 7 on ring_clk.
set det_scan_budget  [expr {0.45 * $det_period}]
set ring_scan_budget [expr {0.45 * $ring_period}]
set det_scan_clock   [at_mean_arrival det_clk]
set ring_scan_clock  [at_mean_arrival ring_clk]
set det_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set det_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$det_scan_clock  -max $det_scan_budget  $det_scan_inputs
set_input_delay  {*}$det_scan_clock  -min 0                 $det_scan_inputs
set_output_delay {*}$det_scan_clock  -max $det_scan_budget  $det_scan_outputs
set_output_delay {*}$det_scan_clock  -min 0                 $det_scan_outputs
set_input_delay  {*}$ring_scan_clock -max $ring_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$ring_scan_clock -min 0                 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_scan_clock -max $ring_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring_scan_clock -min 0                 [get_ports {scan_out[7]}]

# Scan enable
# scan_en reaches the scan flops and clock gates of both domains, so it
# carries a budget against each clock, and the SoC meets both at once.
set_input_delay {*}$det_scan_clock  -max $det_scan_budget  [get_ports scan_en]
set_input_delay {*}$det_scan_clock  -min 0                 [get_ports scan_en]
set_input_delay {*}$ring_scan_clock -max $ring_scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$ring_scan_clock -min 0                 [get_ports scan_en] -add_delay

# Each edge of scan_en lies inside both budgets, so the hold check of every
# register against its own clock's budget covers it. Taken from the other
# clock's mean arrival, the same edge only gains the offset between the two
# trees (ring_clk about 90 ps earlier at SS), so those hold checks are cut.
# Their setup checks stay as the bound on the paths between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk]  -through [get_ports scan_en] -to [get_clocks ring_clk]

# Reset pins
# Both resets are asynchronous at the pin and pass a two-stage synchronizer,
# so each is bounded to one det_clk period and has no hold check. The zero
# input delay only starts the bounded path at the pin.
set_input_delay 0 -clock det_clk  [get_ports det_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]
set_max_delay 1176 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
