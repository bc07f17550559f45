# ============================================================================
# extract.tcl: extracted parasitics for both corners
# ============================================================================

# The kit has one RC rule set, so both corners read the same extraction.
proc extract_both_corners {spef_file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef_file
  read_spef -corner ss $spef_file
  read_spef -corner ff $spef_file
}
