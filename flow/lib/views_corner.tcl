# ============================================================================
# views_corner.tcl: parasitics, timing model or SDC at one corner
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
source $::env(FLOW_DIR)/lib/gate_liberty.tcl
set out_dir   $::env(OUT_DIR)
set views_dir $out_dir/views
set work_dir  $out_dir/views_work
file mkdir $views_dir $work_dir
set_thread_count $threads

# One corner and mode a session
# With several corners loaded, the model of the fast corner takes the slow
# corner's clock-to-output, which hides hold misses at the SoC. The port
# budgets cannot be read twice in one session either, so each mode has its own.
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set job    $::env(VIEW_JOB)
suppress_message STA 1212
suppress_message STA 1140

# Cell views
# In these copies a clock gate held open by scan_en passes its rising edge,
# so the shift model and its port budgets keep the registers behind the gates.
set libs [gate_liberty [cell_libs [string toupper $corner]] $work_dir/liberty_${job}_${corner}_$mode]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/6_final.odb

# Parasitics
# The kit has one set of extraction rules for every corner. The via
# resistance comes from the platform's layer RC, since the rules hold none.
set spef_file $views_dir/${design}_$corner.spef
if {$job eq "spef"} {
  source $platform_dir/setRC.tcl
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [file join $kit_dir rcx_patterns.rules]
  write_spef $spef_file
  exit
}
read_spef $spef_file
set ::clock_tree_built 1

# Mode constraints for the SoC
# The port budgets resolve to reference registers of this layout, so the
# written file needs neither the sign-off helpers nor the constraint tree.
set mode_sdc constraints/${design}_$mode.sdc
if {$job eq "sdc"} {
  read_sdc $mode_sdc
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  exit
}

# Model constraints
# The model is written from the mode's own SDC without its port drivers and
# derates. A driving cell would be counted into every arc of the model, and
# the SoC applies its own drivers and on-chip variation to the block's arcs.
set channel [open $mode_sdc r]
set lines [split [read $channel] "\n"]
close $channel
set environment [lsearch -all -regexp $lines {^\s*source\s+constraints/environment\.sdc\s*$}]
if {[llength $environment] != 1} {
  error "views: $mode_sdc sources environment.sdc [llength $environment] times, expected once"
}
set model_sdc $work_dir/${design}_${mode}_${corner}_model.sdc
set channel [open $model_sdc w]
puts $channel [join [lreplace $lines $environment $environment] "\n"]
close $channel
read_sdc $model_sdc
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
  $views_dir/${design}_${mode}_$corner.lib
