# ============================================================================
# hold_step.tcl: hold slack per endpoint at FF on one SPEF
# ============================================================================

# Writes one line per hold endpoint (pin, slack in ps) as the flow's timer
# sees it with the flow's constraints, for comparison with sign-off.
source $::env(FLOW_DIR)/lib/open.tcl
set ::clock_tree_built 1
open_stage $::env(DB_FILE)
set_propagated_clock [all_clocks]
read_spef -corner ff $::env(SPEF_FILE)
read_spef -corner ss $::env(SPEF_FILE)

set channel [open $::env(TABLE_FILE) w]
foreach end [sta::find_timing_paths -path_delay min -corner ff -group_path_count 10000000] {
  puts $channel [format "%s\t%.3f" [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]]
}
close $channel
puts "hold_step: worst [sta::time_sta_ui [sta::worst_slack_cmd min]] ps"
