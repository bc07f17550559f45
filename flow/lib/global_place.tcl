# ============================================================================
# global_place.tcl: port buffers, global placement and scan chains
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
open_stage $out_dir/2_floorplan.odb

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

# Scan chains
# Chains 0 to 6 take the det_clk flops and chain 7 the ring_clk flops.
scan_stitch {det_clk {0 1 2 3 4 5 6} ring_clk {7}} [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
global_connect

write_db $out_dir/3_1_global.odb
