# ============================================================================
# views_flat.tcl: port slacks of the hand-off netlist with its SPEF
# ============================================================================

# Usage: sta -exit scripts/views_flat.tcl with VIEWS_DIR, VIEW_MODE,
# VIEW_CORNER and TABLE_FILE set; writes the table that views_model.tcl
# compares the model with.
source flow/tdmr_det/setup.tcl
source flow/lib/platform.tcl
source flow/lib/gate_liberty.tcl
source scripts/views_ports.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir  [file dirname $::env(TABLE_FILE)]

suppress_msg 1212 1140

# Cell views as the models read them
set libs [gate_liberty [cell_libs [string toupper $corner]] $work_dir/liberty_${mode}_$corner]
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef
constrain_ports

# Every driven net must be annotated
# The dummy loads of the clock tree and the unused SRAM outputs drive no
# net, so they are the only drivers allowed without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found\s+\d+\s+unannotated} $annotation]} {
  puts "FAIL views_flat no parasitic annotation report"
  exit 1
}
set dangling {}
set missing  {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    lappend dangling $name
  } else {
    lappend missing $name
  }
}
puts "views_flat: $mode $corner, [llength [get_cells *]] cells, [llength $dangling] drivers without a load"
if {[llength $missing]} {
  puts "FAIL views_flat [llength $missing] driven nets have no parasitics in ${design}_$corner.spef, such as [lindex $missing 0]"
  exit 1
}

# Port slacks
set slacks [port_slacks]
set channel [open $::env(TABLE_FILE) w]
dict for {name row} $slacks {
  puts $channel "$name $row"
}
close $channel
set timed [llength [lsearch -all -inline -not [dict values $slacks] {none none}]]
puts "views_flat: [dict size $slacks] ports, $timed with a timed path"

# det_clk insertion at the port registers
# The neighbors balance their own trees to these arrivals, so the late
# arrival at each west and east port register is listed by edge.
foreach {edge pattern} {west smp_* east llr_*} {
  set late  {}
  set early {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set path [find_timing_paths -from $port -path_delay max -group_path_count 1]
      if {![llength $path]} {
        continue
      }
      set clock_pin [get_property [lindex $path 0] endpoint_clock_pin]
    } else {
      set path [find_timing_paths -to $port -path_delay max -group_path_count 1]
      if {![llength $path]} {
        continue
      }
      set launch    [get_cells -of_objects [get_property [lindex $path 0] startpoint]]
      set clock_pin [get_pins -of_objects $launch -filter is_register_clock]
    }
    lappend late  [get_property $clock_pin arrival_max_rise]
    lappend early [get_property $clock_pin arrival_min_rise]
  }
  if {![llength $late] || [llength $late] != [llength $early]} {
    puts "FAIL views_flat no clock arrival at the $edge port registers"
    exit 1
  }
  puts [format "views_flat: det_clk insertion %s %s %s registers %d early %.1f to %.1f late %.1f to %.1f mean %.1f ps" \
    $mode $corner $edge [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [expr {([tcl::mathop::+ {*}$late] + [tcl::mathop::+ {*}$early]) / (2.0 * [llength $late])}]]
}
# Earliest output change by edge
# The model carries the late clock to output only, so the neighbors' hold
# checks take the early figure from here.
foreach {edge pattern} {west smp_* east llr_* north ring_out_* south scan_out*} {
  set earliest {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set path [find_timing_paths -to $port -path_delay min -group_path_count 1]
    if {[llength $path]} {
      set arrival [get_property [lindex [get_property [lindex $path 0] points] end] arrival]
      if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $port]]
      }
    }
  }
  if {$earliest ne {}} {
    puts [format "views_flat: earliest output %s %s %s %.1f ps at %s" $mode $corner $edge {*}$earliest]
  }
}
puts "PASS views_flat"
