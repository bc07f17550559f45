# ============================================================================
# spares.tcl: spare cell groups, kept cells and spare table
# ============================================================================

# Instances whose names match a pattern
proc cells_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Marks cells dont_touch, so that no repair, tie or buffer step changes them
proc keep_cells {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
}

# Stops the stage unless the revision cells are all there, untouched, and
# every tie-low among them still drives its loads
proc check_revision_cells {stage} {
  set cells  [cells_matching $::revision_pattern]
  set kept   0
  set driven 0
  set lows   0
  foreach inst $cells {
    if {[$inst isDoNotTouch]} {
      incr kept
    }
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      incr lows
      set net [[$inst findITerm L] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        incr driven
      }
    }
  }
  puts "spares: $stage, [llength $cells] revision cells, $kept dont_touch, $driven of $lows tie-lows with loads"
  if {[llength $cells] != $::revision_count || $kept != $::revision_count || $driven != $lows} {
    error "spares: $stage holds [llength $cells] revision cells ($kept dont_touch, $driven of $lows tie-lows with loads),\
      not $::revision_count"
  }
}

# Places the revision cells in one row, low and high of each bit side by
# side, centred on the pins that match a pattern and inset from their edge
proc place_revision_cells {pins inset_um} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pins [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    error "spares: no pin matches $pins"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set inset [ord::microns_to_dbu $inset_um]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set cells [lsort -dictionary [lmap inst [cells_matching $::revision_pattern] {$inst getName}]]
  set width 0
  foreach name $cells {
    incr width [[[$block findInst $name] getMaster] getWidth]
  }
  set cursor [expr {$x - $width / 2}]
  foreach name $cells {
    set inst [$block findInst $name]
    $inst setLocation $cursor $y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  puts [format "spares: %d revision cells at (%.2f, %.2f) um" [llength $cells] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Spare instances, recognized by name
proc spare_cells {} {
  return [cells_matching spare_*]
}

# Kind of a spare from its name: the word after the group, or tielo, tiehi
proc spare_kind {name} {
  if {[regexp {_g\d+_(tielo|tiehi)$} $name -> kind]} {
    return $kind
  }
  if {[regexp {_g\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
    return $kind
  }
  return ""
}

# Region of a spare from its name
proc spare_region {name} {
  if {[regexp {^spare_(.+)_g\d+_} $name -> region]} {
    return $region
  }
  return ""
}

# Creates one group around (x, y) in um: a tie-low that holds every input
# low, a tie-high for fixes that need a one, then the mix in rows of cells
# beside them. The flops' clock, data, scan input and scan enable are on
# the tie-low too, so they belong to no tree and no chain.
proc spare_group {prefix x y mix} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set low_net [odb::dbNet_create $block ${prefix}_low]
  set cells {}

  foreach {kind master_name} {tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L} {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    lappend cells $inst
  }
  [[lindex $cells 0] findITerm L] connect $low_net

  foreach {kind master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low_net
        }
      }
      lappend cells $inst
    }
  }

  # Cluster of three rows centred on the group's place
  set row_height [[$db findMaster TIELOx1_ASAP7_75t_L] getHeight]
  set per_row [expr {([llength $cells] + 2) / 3}]
  set origin_x [ord::microns_to_dbu $x]
  set origin_y [expr {[ord::microns_to_dbu $y] - $row_height}]
  for {set row 0} {$row < 3} {incr row} {
    set members [lrange $cells [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]
    set width 0
    foreach inst $members {
      incr width [[$inst getMaster] getWidth]
    }
    set cursor [expr {$origin_x - $width / 2}]
    foreach inst $members {
      $inst setLocation $cursor [expr {$origin_y + $row * $row_height}]
      $inst setPlacementStatus PLACED
      incr cursor [[$inst getMaster] getWidth]
    }
  }

  return [llength $cells]
}

# Marks the gates, ties and tie-low nets of every group dont_touch. It runs
# after global_connect, which skips dont_touch cells and would leave their
# supply pins open. Flops are left out, because a dont_touch flop stops the
# tree builder (ODB-0370).
proc keep_spares {} {
  set kept 0
  foreach inst [spare_cells] {
    if {[spare_kind [$inst getName]] eq "tielo"} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
    if {[spare_kind [$inst getName]] ne "flop"} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spares: $kept gates and ties dont_touch"
}

# Creates every group of a plan: region -> list of places {x y} in um from
# the core's lower left corner
proc create_spares {groups mix} {
  set core [[ord::get_db_block] getCoreArea]
  set origin_x [ord::dbu_to_microns [$core xMin]]
  set origin_y [ord::dbu_to_microns [$core yMin]]
  set total 0
  dict for {region places} $groups {
    set index 0
    foreach place $places {
      lassign $place x y
      incr total [spare_group spare_${region}_g$index [expr {$origin_x + $x}] [expr {$origin_y + $y}] $mix]
      incr index
    }
  }
  puts "spares: [llength [dict values $groups]] regions, $total spare cells created"
  return $total
}

# Spare cells that a plan creates
proc spare_plan_total {groups mix} {
  set per_group 2
  foreach {kind master count} $mix {
    incr per_group $count
  }
  set group_count 0
  dict for {region places} $groups {
    incr group_count [llength $places]
  }
  return [expr {$group_count * $per_group}]
}

# Counts spares by region and kind; returns a dict region -> kind -> count
proc spare_counts {} {
  set counts {}
  foreach inst [spare_cells] {
    dict incr counts "[spare_region [$inst getName]] [spare_kind [$inst getName]]"
  }
  return $counts
}

# Writes the spare table of a stage and stops if any spare is missing or
# changed: every spare of the plan must be there, gates and ties dont_touch
proc spare_table {stage expected} {
  set file $::out_dir/spares_$stage.csv
  set channel [open $file w]
  puts $channel "name,master,kind,region,x_um,y_um,dont_touch"
  set total 0
  set loose {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_cells]] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set x_um [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y_um [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set kind [spare_kind [$inst getName]]
    puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%d" [$inst getName] [$master getName] $kind \
      [spare_region [$inst getName]] $x_um $y_um [$inst isDoNotTouch]]
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
      lappend loose [$inst getName]
    }
    incr total
  }
  close $channel
  file copy -force $file $::out_dir/spares.csv
  puts "spares: $stage, $total spare cells in $file"
  if {$total != $expected || [llength $loose]} {
    error "spares: $stage holds $total spare cells, not $expected ([llength $loose] gates without dont_touch)"
  }
}
