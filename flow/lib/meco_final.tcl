# ============================================================================
# meco_final.tcl: final database of a metal-only ECO
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/route_check.tcl
read_def $out_dir/6_final.def
set block [ord::get_db_block]

# Supply connections
# DEF keeps the grid's special wires but not the global connection rules,
# so the rules are set again and applied before dont_touch is restored,
# since global_connect skips dont_touch cells.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Dont_touch and LOCKED as the edited database held them
set channel [open $out_dir/meco_marks.txt]
foreach line [split [string trim [read $channel]] "\n"] {
  if {![regexp {^(\S+) (\S+)$} $line -> kind name]} {
    error "meco_final: meco_marks.txt: unreadable line '$line'"
  }
  switch -- $kind {
    inst - locked { set object [$block findInst $name] }
    net           { set object [$block findNet $name] }
    default       { error "meco_final: meco_marks.txt: unreadable line '$line'" }
  }
  if {$object eq "NULL"} {
    error "meco_final: $kind $name of meco_marks.txt is not in 6_final.def"
  }
  if {$kind eq "locked"} {
    $object setPlacementStatus LOCKED
  } else {
    $object setDoNotTouch 1
  }
}
close $channel

# Views
# The database is written before the route check, so that a failed route
# can still be read. The netlist leaves out taps and fillers, as the main
# flow's does.
write_db      $out_dir/6_final.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/6_final.v

check_route meco $out_dir/meco_drc.rpt

# Held nets that the last route round still had to free
set channel [open $out_dir/meco_open.txt]
set open_nets [string trim [read $channel]]
close $channel
if {$open_nets ne ""} {
  error "meco: the last route round left held nets to free: [join [split $open_nets \n]]"
}
