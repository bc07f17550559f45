# ============================================================================
# tdmr_det_shift.sdc: scan shift mode, both clocks at 100 MHz
# ============================================================================

set sdc_mode shift

source constraints/clocks.sdc

# Scan enable is left free. Shift, capture and the scan_en edges between
# them all run at the shift period, so this mode times each of them, up to
# the SE pin of every scan flop and clock gate.

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/west.sdc
source constraints/east.sdc
source constraints/north.sdc
source constraints/south.sdc
source constraints/crossings.sdc
