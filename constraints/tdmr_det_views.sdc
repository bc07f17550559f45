# ============================================================================
# tdmr_det_views.sdc: functional mode for the block's timing views
# ============================================================================

# The views are written without port drivers or derates. A driving cell
# would be counted into every arc of the timing model, and the SoC applies
# its own drivers and on-chip variation to the block's arcs.
set sdc_mode func

source constraints/clocks.sdc

# Scan enable is low in functional operation
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/north.sdc
source constraints/south.sdc
source constraints/crossings.sdc
