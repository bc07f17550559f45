# ============================================================================
# check.tcl: constraint, macro and supply checks on a placed database
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
set db_file $::env(DB_FILE)
read_db $db_file
set failures {}

# Constraints that match nothing
utl::teeStringBegin
read_sdc constraints/tdmr_det_flow.sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {WARNING STA-\d+.*(not found|no valid objects|matched nothing)} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints
set setup_file $out_dir/check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
set channel [open $setup_file r]
set setup_log [read $channel]
close $channel
# Spare flops have their clock pin on a tie-low, so they are the only
# unclocked registers allowed, and they are counted apart.
set warnings {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    lappend warnings [list $message {}]
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [llength $warnings]} {
    lset warnings end 1 [concat [lindex $warnings end 1] [list $pin]]
  }
}
set spare_clocks 0
foreach warning $warnings {
  lassign $warning message pins
  if {[string match "*unclocked register/latch pins*" $message] && [llength $pins]} {
    set others [lsearch -all -inline -not -glob $pins spare_*]
    incr spare_clocks [expr {[llength $pins] - [llength $others]}]
    if {![llength $others]} {
      continue
    }
    set message "[llength $others] unclocked register pins besides the spare flops, among them [lrange $others 0 2]"
  }
  lappend failures "timing: $message"
}
puts "check: $spare_clocks spare flop clock pins tied low, unclocked as planned"

# Macros
# Each macro must be fixed inside the core, on the manufacturing grid, in an
# orientation its LEF allows, and clear of every other macro.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db] getTech]
set grid   [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set master [$inst getMaster]
  set allowed [list R0]
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {$orient ni $allowed} {
    lappend failures "macro: $name in $orient, which its LEF does not allow"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies
# Every supply pin of every instance must be on its net, and each net must
# pass the grid's connectivity check. Cells are not yet on rows after global
# placement, so the grid is checked without them.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net -error_file $out_dir/check_grid_$net.rpt} message]} {
    lappend failures "supply: $net grid check failed: $message"
  }
}

# Verdict
foreach failure [lrange $failures 0 49] {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  puts "check: [llength $failures] failures in $db_file"
  exit 1
}
puts "check: $db_file passed"
