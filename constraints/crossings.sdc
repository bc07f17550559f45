# ============================================================================
# crossings.sdc: paths between det_clk and ring_clk
# ============================================================================

set det_registers  [all_registers -clock det_clk]
set ring_registers [all_registers -clock ring_clk]

# Ring to detector
# Requests end on a synchronizer and staged data is held stable while the
# request is high, so the path is bounded to one det_clk period without hold.
set_max_delay 1176 -ignore_clock_latency -from $ring_registers -to $det_registers
set_false_path -hold -from $ring_registers -to $det_registers

# Detector to ring
# Acknowledge and status bits end on a synchronizer in the ring node.
set_max_delay 1176 -ignore_clock_latency -from $det_registers -to $ring_registers
set_false_path -hold -from $det_registers -to $ring_registers
