# ============================================================================
# views_corner.tcl: parasitics and timing model at one corner
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set out_dir   $::env(OUT_DIR)
set views_dir $out_dir/views
file mkdir $views_dir
set_thread_count 1

# One corner a session
# With several corners loaded, the model of the fast corner takes the slow
# corner's clock-to-output, which hides hold misses at the SoC.
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
suppress_message STA 1140
foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/6_final.odb

# Parasitics
# The kit has one set of extraction rules for every corner. The via
# resistance comes from the platform's layer RC, since the rules hold none.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
set spef_file $views_dir/${design}_$corner.spef
write_spef $spef_file
read_spef $spef_file

# Timing model
set ::clock_tree_built 1
read_sdc constraints/tdmr_det_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
