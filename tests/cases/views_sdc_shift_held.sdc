# ============================================================================
# views_sdc_shift_held.sdc: shift constraints that still hold scan_en
# ============================================================================

create_clock -name det_clk  -period 10000 [get_ports {det_clk}]
create_clock -name ring_clk -period 10000 [get_ports {ring_clk}]
set_case_analysis 1 [get_ports {scan_en}]
