# ============================================================================
# eco.tcl: tdmr_det repairs on the routed parasitics
# ============================================================================

# Slew, capacitance and setup
# repair_design runs only when the extracted wires break a limit, since it
# judges long wires on its own estimate. On clean_fifth it buffered seven
# SRAM write-data nets that met slew, and cut their hold by up to 38 ps.
# Fanout is not counted, because sta::max_fanout_violation_count stops this
# OpenROAD build with signal 11.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical slew and capacitance violations"
if {$electrical > 0} {
  repair_design
}
repair_timing -setup -repair_tns 100

# Hold
# A repaired path loses up to 3 ps of hold at FF once its nets are routed
# again, so repair keeps the margin derived in the specification, section
# 8. ECO_HOLD_MARGIN sets another margin for a trial.
set hold_margin_ps 4
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin_ps $::env(ECO_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin_ps
