# ============================================================================
# views_sdc_outside.sdc: constraints that lean on files outside the view
# ============================================================================

set sdc_mode func
source constraints/clocks.sdc
set_case_analysis 0 [get_ports scan_en]
source /opt/signoff/sdc.tcl
