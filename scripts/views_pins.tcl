# ============================================================================
# views_pins.tcl: abstract pins against their edges and tracks
# ============================================================================

# Usage: openroad -exit scripts/views_pins.tcl with DB_FILE and LEF_FILE set,
# and optionally CASE_FILE, a script sourced to alter the abstract's text.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set channel [open $::env(LEF_FILE) r]
set lef_text [read $channel]
close $channel
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.0005}]
}

# ============================================================================
# Abstract shapes
# ============================================================================

set size_found [regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> lef_width lef_height]
set die_width  [um [[$block getDieArea] dx]]
set die_height [um [[$block getDieArea] dy]]
if {!$size_found} {
  fail "abstract has no SIZE"
  set lef_width  0
  set lef_height 0
} elseif {![near $lef_width $die_width] || ![near $lef_height $die_height]} {
  fail "abstract size $lef_width x $lef_height um, die $die_width x $die_height um"
}

set pins       [dict create]
set directions [dict create]
set obs_layers {}
set pin    {}
set layer  {}
set in_obs 0
foreach line [split $lef_text "\n"] {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {$pin ne {} && [regexp {^\s*DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set directions $pin $direction
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin {}
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$in_obs} {
      lappend obs_layers $layer
    }
  } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    if {$layer ni {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7}} {
      fail "shape on $layer ($x0 $y0 $x1 $y1), outside M1 to M7"
    }
    if {$x0 < -0.0005 || $y0 < -0.0005 || $x1 > $lef_width + 0.0005 || $y1 > $lef_height + 0.0005} {
      fail "shape on $layer ($x0 $y0 $x1 $y1) outside the $lef_width x $lef_height um outline"
    }
    if {$pin ne {}} {
      dict lappend pins $pin [list $layer $x0 $y0 $x1 $y1]
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $obs_layers} {
    fail "no obstruction on $layer"
  }
}

# ============================================================================
# Signal pins
# ============================================================================

# Stated edges and layers
# det_clk sits at the middle of the south edge, within half an M5 pitch,
# and the reset and scan pins within 30 um of it.
set pin_rules {
  smp_*     {west  M4 {}}
  llr_*     {east  M4 {}}
  ring_*    {north M5 {}}
  det_clk   {south M5 0.024}
  det_rst_n {south M5 30}
  scan_*    {south M5 30}
}
set edge_counts {west 0 east 0 north 0 south 0}
set spans [dict create]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports $name
  set rule {}
  foreach {pattern edge_rule} $pin_rules {
    if {[string match $pattern $name]} {
      set rule $edge_rule
      break
    }
  }
  if {$rule eq {}} {
    fail "port $name has no stated edge"
    continue
  }
  lassign $rule edge layer_name from_middle
  if {![dict exists $pins $name]} {
    fail "port $name has no pin in the abstract"
    continue
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
  if {![dict exists $directions $name] || [dict get $directions $name] ne $direction} {
    fail "pin $name is not $direction"
  }
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  foreach rect [dict get $pins $name] {
    lassign $rect rect_layer x0 y0 x1 y1
    set touches [dict get [list west [near $x0 0] east [near $x1 $lef_width] \
                                south [near $y0 0] north [near $y1 $lef_height]] $edge]
    if {$rect_layer ne $layer_name || !$touches} {
      fail "pin $name on $rect_layer ($x0 $y0 $x1 $y1), not on $layer_name at the $edge edge"
      continue
    }
    if {$edge in {west east}} {
      set width  [expr {$y1 - $y0}]
      set centre [expr {($y0 + $y1) / 2}]
    } else {
      set width  [expr {$x1 - $x0}]
      set centre [expr {($x0 + $x1) / 2}]
    }
    if {$width < [um [$layer getWidth]] - 0.0005} {
      fail "pin $name is $width um wide, under the $layer_name width"
    }
    if {[lsearch -exact $tracks [ord::microns_to_dbu $centre]] < 0} {
      fail "pin $name centred at $centre um, off the $layer_name tracks"
    }
    if {$from_middle ne {} && abs($centre - $lef_width / 2) > $from_middle} {
      fail [format "pin %s at x = %.3f um, more than %s um from the middle of the south edge" \
        $name $centre $from_middle]
    }
  }
  dict incr edge_counts $edge

  # Span of each port group along its edge, for the integration notes
  set group [regsub {\[\d+\]$} $name {}]
  set first [lindex [dict get $pins $name] 0]
  set along [expr {$edge in {west east} ? ([lindex $first 2] + [lindex $first 4]) / 2 : ([lindex $first 1] + [lindex $first 3]) / 2}]
  if {[dict exists $spans $group]} {
    lassign [dict get $spans $group] - - low high count
    dict set spans $group [list $edge $layer_name [expr {min($low, $along)}] [expr {max($high, $along)}] [incr count]]
  } else {
    dict set spans $group [list $edge $layer_name $along $along 1]
  }
}
foreach name [dict keys $pins] {
  if {[$block findBTerm $name] eq "NULL"} {
    fail "abstract pin $name is no port of the block"
  }
}

# Supply pins
foreach net {VDD VSS} {
  if {![dict exists $pins $net]} {
    fail "abstract has no $net pin"
    continue
  }
  set layers [lsort -unique [lmap rect [dict get $pins $net] {lindex $rect 0}]]
  if {$layers ne "M7"} {
    fail "$net pin on [join $layers { }], not on M7 alone"
  }
  puts "views_pins: $net has [llength [dict get $pins $net]] M7 shapes"
}

# ============================================================================
# Result
# ============================================================================

puts [format "views_pins: abstract %s x %s um, die %.3f x %.3f um" $lef_width $lef_height $die_width $die_height]
puts "views_pins: [llength $ports] signal pins: [join [lmap {edge count} $edge_counts {list $edge $count}] {, }]"
foreach group [lsort [dict keys $spans]] {
  lassign [dict get $spans $group] edge layer_name low high count
  puts [format "views_pins: group %-14s %-5s %s %s %.3f to %.3f um, %d pins" $group $edge $layer_name \
    [expr {$edge in {west east} ? "y" : "x"}] $low $high $count]
}
foreach failure $failures {
  puts "FAIL views_pins $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS views_pins"
