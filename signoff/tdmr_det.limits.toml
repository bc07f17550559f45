# ----------------------------------------------------------------------------
# tdmr_det.limits.toml: specification limits of the detector block
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# The bar is twice the 51,000 cells planned, because synthesis settings
# alone move the count by half.
cells = 102000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[timing]
# One period of the faster clock, for every crossing and asynchronous input.
max_delay_ns = 1.176

# Clocks
[[timing.clock]]
name           = "det_clk"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# Scan shift runs both clocks at 100 MHz.
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# West edge: samples from the equalizer
[[timing.port]]
name      = "smp_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# East edge: LLRs to the decoder
[[timing.port]]
name      = "llr_*"
modes     = ["func"]
input_ns  = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# North edge: register ring
[[timing.port]]
name      = "ring_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4.0

# Every other port, and the data ports in scan shift
[[timing.port]]
name       = "*"
modes      = ["func", "shift"]
input_pct  = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

# Throughput, from the testbench's sustained workload
[[goal]]
figure = "bench_pairs_per_kcycle"
min    = 1750

# Outline, fixed at RTL freeze: 1.5:1 from 46% utilization of the frozen
# netlist (die 254.394 x 170.91 um).
[[goal]]
figure = "die_area_um2"
min    = 43478
max    = 43479
