# ============================================================================
# fill.tcl: filler cells in every row gap
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/filler_cells.tcl
open_stage $out_dir/5_3_eco.odb

filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $out_dir/5_4_fill.odb
