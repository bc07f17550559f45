# ============================================================================
# final.tcl: final database, netlist, DEF and reports
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/report.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(BLOCK_DIR)/spares.tcl
set ::clock_tree_built 1
open_stage $out_dir/5_4_fill.odb
set_propagated_clock [all_clocks]

# Spare table for metal fixes
check_revision_cells final
spare_table final [spare_plan_total $spare_groups $spare_mix]

# Views
# The netlist leaves out taps and fillers, which carry no signal.
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/6_final.v
write_sdc     $out_dir/6_final.sdc

# Reports
# Parasitics are extracted with the kit's rules for the figures here;
# sign-off extracts its own.
extract_both_corners $out_dir/6_final.spef
report_clock_latency_spread final
report_stage final
