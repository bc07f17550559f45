# ============================================================================
# tdmr_det_shift.sdc: scan shift mode, both clocks at 100 MHz
# ============================================================================

set sdc_mode shift

source constraints/clocks.sdc

# Scan enable is high while the chains shift
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/north.sdc
source constraints/south.sdc
source constraints/crossings.sdc
