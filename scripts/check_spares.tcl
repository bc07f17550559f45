# ============================================================================
# check_spares.tcl: spare groups against the plan, and their reach
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_spares.tcl with DB_FILE,
# PLAN_FILE and OUT_DIR set, and optionally CASE_FILE, a script sourced
# after loading to alter the design.
set db_file $::env(DB_FILE)
set out_dir $::env(OUT_DIR)
read_db $db_file
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}
source $::env(PLAN_FILE)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_spares: $message"
}

# Plan
set per_group {tielo 1 tiehi 1}
foreach {kind master count} $spare_mix {
  dict set per_group $kind $count
  dict set master_of $kind $master
}
dict set master_of tielo TIELOx1_ASAP7_75t_L
dict set master_of tiehi TIEHIx1_ASAP7_75t_L
set expected {}
dict for {region places} $spare_groups {
  dict for {kind count} $per_group {
    dict set expected $region $kind [expr {$count * [llength $places]}]
  }
}

# Spares found, by region, group and kind
set found {}
set groups {}
set spare_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_count
  if {![regexp {^spare_(.+)_g(\d+)_(tielo|tiehi|([a-z0-9]+)_\d+)$} $name -> region group tail kind]} {
    fail "spare $name does not follow the naming of the plan"
    continue
  }
  if {$kind eq ""} {
    set kind $tail
  }
  if {![dict exists $expected $region $kind]} {
    fail "spare $name is of a region or kind that the plan lacks"
    continue
  }
  dict incr found "$region $kind"
  dict lappend groups "$region $group" $inst
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $master_of $kind]} {
    fail "spare $name is a $master, not a [dict get $master_of $kind]"
  }
  if {![$inst isPlaced]} {
    fail "spare $name is not placed"
  }
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    fail "spare $name is not dont_touch"
  }
}

# Counts by region and kind
set kinds [dict keys $per_group]
set header [format "%-18s" region]
foreach kind $kinds {
  append header [format " %6s" $kind]
}
puts "check_spares: $header (found of planned)"
dict for {region counts} $expected {
  set line [format "%-18s" $region]
  foreach kind $kinds {
    set have [expr {[dict exists $found "$region $kind"] ? [dict get $found "$region $kind"] : 0}]
    set want [dict get $counts $kind]
    append line [format " %6s" $have/$want]
    if {$have != $want} {
      fail "$region holds $have $kind spares, not $want"
    }
  }
  puts "check_spares: $line"
}

# Ties of each group
# An unused spare has every input on its group's tie-low, so that it is
# outside every clock tree and scan chain. A used one drives a load.
set used 0
dict for {key members} $groups {
  lassign $key region group
  set low_net NULL
  foreach inst $members {
    if {[string match *_tielo [$inst getName]]} {
      set low_net [[$inst findITerm L] getNet]
    }
  }
  foreach inst $members {
    set output_loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        set output_loaded 1
      }
    }
    if {$output_loaded} {
      if {![string match *_tie* [$inst getName]]} {
        incr used
        puts "check_spares: used [$inst getName] [[$inst getMaster] getName]"
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![$iterm isInputSignal] && $type ne "CLOCK"} {
        continue
      }
      if {$type in {POWER GROUND}} {
        continue
      }
      if {$low_net eq "NULL" || [$iterm getNet] ne $low_net} {
        fail "spare [$inst getName] pin [[$iterm getMTerm] getName] is not on the tie-low of its group"
      }
    }
  }
}

# Group places
# A group stands where its cells stand after legalization.
set centres {}
dict for {key members} $groups {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  dict set centres $key [list [ord::dbu_to_microns [expr {$sum_x / [llength $members]}]] \
    [ord::dbu_to_microns [expr {$sum_y / [llength $members]}]]]
}
set table [open [file join $out_dir groups.csv] w]
puts $table "region,group,cells,x_um,y_um"
dict for {key centre} $centres {
  puts $table [format "%s,%s,%d,%.2f,%.2f" {*}$key [llength [dict get $groups $key]] {*}$centre]
}
close $table

# Reach
# Every register, spares aside, within the plan's distance of a group
set registers 0
set beyond {}
set worst 0.0
set worst_name ""
set points [dict values $centres]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach point $points {
    lassign $point group_x group_y
    set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_name $name
  }
  if {$nearest > $spare_reach_um} {
    lappend beyond $name
  }
}
puts [format "check_spares: %d registers, farthest %.1f um from a group (%s), limit %.1f um" \
  $registers $worst $worst_name $spare_reach_um]
if {$registers == 0} {
  fail "no registers found in $db_file"
}
if {[llength $beyond]} {
  fail "[llength $beyond] registers lie beyond $spare_reach_um um of every group, among them [lrange $beyond 0 2]"
}

# Verdict
set group_count [dict size $groups]
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL check_spares $failure"
  }
  exit 1
}
puts "PASS check_spares $spare_count spares in $group_count groups as planned, $used used, every register within $spare_reach_um um"
