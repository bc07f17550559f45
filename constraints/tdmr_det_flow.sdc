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
# scan_en changes only while both clocks run at the shift period, where the
# shift mode times each of its paths. Here the clocks run at unrelated
# periods, whose edges the timer can pair as little as 8 ps apart, so the
# setup paths from one clock's budget to the other clock's registers never
# occur and are cut as well.
set_false_path -setup -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks det_clk]
set_false_path -setup -from [get_clocks det_clk]  -through [get_ports scan_en] -to [get_clocks ring_clk]

# Four det_clk periods less the functional budget leave 4.14 ns, less than
# the 5.2 ns that the shift mode leaves after its 4.5 ns budget and 300 ps
# uncertainty, so a scan_en path that meets this multicycle also meets shift.
set_multicycle_path -setup 4 -from [get_ports scan_en] -to [get_clocks det_clk]
set_multicycle_path -hold  3 -from [get_ports scan_en] -to [get_clocks det_clk]
