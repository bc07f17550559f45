# ============================================================================
# tdmr_det_flow.sdc: implementation constraints, scan enable left free
# ============================================================================

# The functional clocks are used, and scan_en is not held, so that
# placement and repair also see the shift paths through scan flops and
# clock gates.
set sdc_mode flow

source constraints/clocks.sdc
source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/north.sdc
source constraints/south.sdc
source constraints/crossings.sdc

# Scan enable timing
# Each scan_en budget holds for the registers of its own clock only; its
# paths into the other domain are covered by that domain's budget.
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks det_clk]
set_false_path -from [get_clocks det_clk]  -through [get_ports scan_en] -to [get_clocks ring_clk]

# scan_en only changes while the clocks run at the shift period, which is
# more than eight functional det_clk periods, so its setup paths get eight.
set_multicycle_path -setup 8 -from [get_ports scan_en] -to [get_clocks det_clk]
set_multicycle_path -hold  7 -from [get_ports scan_en] -to [get_clocks det_clk]
