# ============================================================================
# views_sdc.tcl: hand-off SDC stands alone and reads cleanly
# ============================================================================

# Usage: sta -exit scripts/views_sdc.tcl with VIEWS_DIR, VIEW_MODE and
# SDC_FILE set.
source flow/tdmr_det/setup.tcl
source flow/lib/platform.tcl
set views_dir $::env(VIEWS_DIR)
set mode      $::env(VIEW_MODE)
set sdc_file  $::env(SDC_FILE)

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Nothing outside the file
set channel [open $sdc_file r]
set lines [split [read $channel] "\n"]
close $channel
set number 0
foreach line $lines {
  incr number
  if {[regexp {^\s*(source|read_sdc|include)\M} $line] || [regexp {(/opt/|constraints/|\$::?env)} $line]} {
    fail "[file tail $sdc_file] line $number reaches outside the file: [string range [string trim $line] 0 60]"
  }
}

# Read on the hand-off netlist
suppress_msg 1212 1140
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]
set output [sta::redirect_string_end]
if {$status} {
  fail "read_sdc stopped: [string trim $message]"
}
foreach line [split $output "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    fail "read_sdc: [string trim $line]"
  }
}

# Clocks of the mode
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {$clocks ne {det_clk ring_clk}} {
  fail "clocks are '$clocks', not det_clk and ring_clk"
}

# Scan enable of the mode
# Shift leaves scan_en free, so that its edges before and after capture are
# timed, and must give it an input delay instead.
set text [join $lines "\n"]
set scan_port {\[get_ports \{?scan_en\}?\]}
set held [regexp "set_case_analysis\\s+(\\S+)\\s+$scan_port" $text -> scan_value]
if {$mode eq "func"} {
  if {!$held || $scan_value ne "0"} {
    fail "scan_en is not held at 0"
  }
} else {
  if {$held} {
    fail "scan_en is held at $scan_value, not free"
  } elseif {![regexp "set_input_delay\[^\n\]*$scan_port" $text]} {
    fail "scan_en is free but has no input delay"
  } else {
    set scan_value free
  }
}
puts "views_sdc: [file tail $sdc_file], [llength $lines] lines, clocks [join $clocks {, }], scan_en $scan_value"

foreach failure $failures {
  puts "FAIL views_sdc $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS views_sdc"
