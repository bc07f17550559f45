# ============================================================================
# views_model.tcl: Liberty model against the netlist's port slacks
# ============================================================================

# Usage: sta -exit scripts/views_model.tcl with VIEWS_DIR, VIEW_MODE,
# VIEW_CORNER and TABLE_FILE (from views_flat.tcl) set, and optionally
# CASE_FILE, a script sourced to alter the model's text.
source flow/tdmr_det/setup.tcl
source scripts/views_ports.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir  [file dirname $::env(TABLE_FILE)]

# A model arc may differ from static timing of the netlist by the
# interpolation of its load table and by rounding, both well under 1 ps; a
# larger difference means the model misses a path or an arc.
set tolerance 2.0

set lib_file $views_dir/${design}_${mode}_$corner.lib
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  set channel [open $lib_file r]
  set lib_text [read $channel]
  close $channel
  source $::env(CASE_FILE)
  set lib_file $work_dir/${design}_${mode}_${corner}_case.lib
  set channel [open $lib_file w]
  puts -nonewline $channel $lib_text
  close $channel
}
read_liberty $lib_file

# Wrapper around one instance of the model
# The ports are taken from the head of the hand-off netlist.
set declarations {}
set channel [open $views_dir/$design.v r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[llength $declarations] && [regexp {^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $channel
set names [lmap declaration $declarations {lindex $declaration 2}]
set wrapper $work_dir/${design}_model_top.v
set channel [open $wrapper w]
puts $channel "module model_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction range name
  puts $channel "  $direction $range $name;"
}
puts $channel "  $design block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design model_top
constrain_ports

# Comparison
set flat [dict create]
set channel [open $::env(TABLE_FILE) r]
while {[gets $channel line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $channel
set model [port_slacks]

# Output hold
# The model has one clock-to-output arc per output, taken from the late
# path, so its hold slack at an output is the late one. That shortfall is
# printed and not judged, and the SoC checks output hold on the netlist.
set failures {}
set compared 0
set worst    {setup {0 -} hold {0 -} output_hold {0 -}}
dict for {name row} $flat {
  if {![dict exists $model $name]} {
    lappend failures "port $name is not in the model"
    continue
  }
  set output [expr {[get_property [get_ports $name] direction] eq "output"}]
  foreach check {setup hold} flat_slack $row model_slack [dict get $model $name] {
    if {$flat_slack eq "none" && $model_slack eq "none"} {
      if {$check eq "setup"} {
        lappend failures "$name has no timed path in the netlist or the model"
      }
      continue
    }
    if {$flat_slack eq "none" || $model_slack eq "none"} {
      lappend failures "$name $check: netlist $flat_slack, model $model_slack"
      continue
    }
    set difference [expr {$model_slack - $flat_slack}]
    set kind [expr {$output && $check eq "hold" ? "output_hold" : $check}]
    if {abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $name]
    }
    if {$kind eq "output_hold"} {
      continue
    }
    incr compared
    if {abs($difference) > $tolerance} {
      lappend failures [format "%s %s: netlist %.2f ps, model %.2f ps, %+.2f ps apart" \
        $name $check $flat_slack $model_slack $difference]
    }
  }
}

puts "views_model: $mode $corner, $compared port checks compared within $tolerance ps"
foreach {check label} {setup "setup and clock to output" hold "input hold" output_hold "output hold, not judged"} {
  lassign [dict get $worst $check] difference name
  puts [format "views_model: largest %s difference %+.2f ps at %s" $label $difference $name]
}
foreach failure $failures {
  puts "FAIL views_model $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS views_model"
