# ============================================================================
# tdmr_det_func.sdc: functional mode
# ============================================================================

set sdc_mode func

source constraints/clocks.sdc

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/north.sdc
source constraints/south.sdc
source constraints/crossings.sdc
