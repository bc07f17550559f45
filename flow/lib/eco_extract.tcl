# ============================================================================
# eco_extract.tcl: parasitics of the routed database for the ECO
# ============================================================================

# Extraction runs in a session of its own, because extract_parasitics
# drops the router's patches from the wires in memory, and a route in the
# same session then reads the intact nets as broken.
source $::env(FLOW_DIR)/lib/open.tcl
read_db $out_dir/5_2_route.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/eco_routed.spef
