# ============================================================================
# meco_timing.tcl: extracted slack of a database and the ECO's nets
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
set ::clock_tree_built 1
open_stage $::env(DB_FILE)
set_propagated_clock [all_clocks]
extract_both_corners $::env(SPEF_FILE)

# Worst slack by corner
set channel [open $::env(TABLE_FILE) w]
foreach {figure corner limit} {setup_ss_ps ss -max hold_ss_ps ss -min setup_ff_ps ff -max hold_ff_ps ff -min} {
  puts $channel [format "%-26s %10.1f" $figure [sta::worst_slack $limit -corner $corner]]
}
puts $channel [format "%-26s %10.1f" setup_tns_ps [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Nets of the ECO
# The slack at each net's driver is that of the worst path through the net.
set edits [open $::env(EDITS_FILE)]
foreach line [split [read $edits] "\n"] {
  if {![regexp {^net (\S+)$} $line -> name]} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts $channel [format "%-60s %s" $name "not in this database"]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    puts $channel [format "%-60s %s" $name "no driver"]
    continue
  }
  puts $channel [format "%-60s setup %10s  hold %10s" $name [get_property $driver slack_max] [get_property $driver slack_min]]
}
close $edits
close $channel
puts [exec cat $::env(TABLE_FILE)]
