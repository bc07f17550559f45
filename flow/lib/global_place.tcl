# ============================================================================
# global_place.tcl: port buffers, placement, scan chains and spare cells
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(BLOCK_DIR)/spares.tcl
open_stage $out_dir/2_floorplan.odb
check_revision_cells floorplan

# Port buffers
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
global_placement -density $place_density -pad_left 1 -pad_right 1 -routability_driven

# Scan chains
# Chains 0 to 6 take the det_clk flops and chain 7 the ring_clk flops.
scan_stitch {det_clk {0 1 2 3 4 5 6} ring_clk {7}} [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Revision cells
# A row of tie-low and tie-high pairs, bit 0 first, inside the core edge at
# the centre of the ring pins, so that a metal fix of the field stays in
# the ring node's corner.
place_revision_cells $revision_pins $revision_inset_um
check_revision_cells global

# Spare cells
# Groups go in after placement and stitching, so that they take no part in
# either, and legalization at the next stage puts them on rows.
create_spares $spare_groups $spare_mix
global_connect
keep_spares
spare_table global [spare_plan_total $spare_groups $spare_mix]

write_db $out_dir/3_1_global.odb
