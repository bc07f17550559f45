# ============================================================================
# meco.tcl: metal-only ECO on a released final database
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
read_db $::env(MECO_BASE)
set block [ord::get_db_block]

set labels {}
set used   {}
set record {}

# Names
# The database keeps the brackets of flattened names escaped
# (u_ring.g_revision\[0\].u_high), and the patch writes them plain.
proc db_name {name} {
  string map {[ \\[ ] \\]} [string map {\\ ""} $name]
}
proc find_inst {name} {
  if {[dict exists $::labels $name]} {
    return [dict get $::labels $name]
  }
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "meco: no instance $name"
  }
  return $inst
}
proc find_net {name} {
  set net [$::block findNet [db_name $name]]
  if {$net eq "NULL"} {
    error "meco: no net $name"
  }
  return $net
}
proc find_pin {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    error "meco: $name is not INSTANCE/PIN"
  }
  set iterm [[find_inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "meco: no pin $name"
  }
  return $iterm
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      lappend pins $iterm
    }
  }
  return $pins
}
proc inst_center {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A new net takes no name of a net or a cell, since Yosys refuses a netlist
# where a wire and a cell share one.
proc unique_net_name {base} {
  set index 1
  while {[$::block findNet ${base}_meco_$index] ne "NULL" || [$::block findInst ${base}_meco_$index] ne "NULL"} {
    incr index
  }
  return ${base}_meco_$index
}

# Cells and pins of the base
proc cell_key {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [pin_name $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_key $inst]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Spare table
# Without a table next to the base, every spare_* cell but the group ties
# is a spare, and its kind is its master's name before the drive strength.
set spares {}
set spares_file $::env(MECO_SPARES)
if {[file exists $spares_file]} {
  set channel [open $spares_file]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set header "name,master,kind,region,x_um,y_um,dont_touch"
  if {[string trim [lindex $lines 0]] ne $header} {
    error "meco: $spares_file does not start with $header"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 7} {
      error "meco: $spares_file: unreadable line '$line'"
    }
    lassign $fields name master kind region x y
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
      error "meco: spare $name is a [[$inst getMaster] getName] in the database, $master in $spares_file"
    }
    lappend spares [list $inst $kind $region $x $y]
  }
  puts "meco: [llength $spares] spares read from $spares_file"
} else {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
      lassign [inst_center $inst] x y
      lappend spares [list $inst "" - $x $y]
    }
  }
  puts "meco: no spare table, [llength $spares] spare cells found by name"
}
if {[llength $spares] == 0} {
  puts "meco: the base has no spare cells"
}

# A spare is free while its inputs hang on a group tie and its outputs
# drive nothing.
proc spare_is_free {inst} {
  if {[dict exists $::used [$inst getName]]} {
    return 0
  }
  foreach iterm [signal_pins $inst INPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT" && [string match *_tielo [[$other getInst] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 0
    }
  }
  return 1
}
proc kind_matches {spare kind} {
  lassign $spare inst table_kind
  regexp {^([A-Za-z0-9]+?)x[0-9p]+_} [[$inst getMaster] getName] -> base
  expr {[string equal -nocase $kind $table_kind] || ([info exists base] && [string equal -nocase $kind $base])}
}
# Dont_touch is lifted from each cell and net that an edit changes, since
# the flow holds the spare and revision cells and the group tie nets so,
# and set again once every command has run.
set released {}
proc release {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}
proc release_pin {iterm} {
  release [$iterm getInst]
  release [$iterm getNet]
}

proc take_spare {kind x y} {
  set best {}
  set best_distance 1e12
  foreach spare $::spares {
    lassign $spare inst table_kind region spare_x spare_y
    if {![kind_matches $spare $kind] || ![spare_is_free $inst]} {
      continue
    }
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "meco: no free spare of kind $kind"
  }
  lassign $best inst table_kind region
  dict set ::used [$inst getName] 1
  lappend ::record [format "spare %s %s %s %s %.1f um from (%.1f, %.1f)" [$inst getName] \
    [[$inst getMaster] getName] $kind $region $best_distance $x $y]
  foreach iterm [concat [signal_pins $inst INPUT] [signal_pins $inst OUTPUT]] {
    release_pin $iterm
  }
  foreach iterm [signal_pins $inst INPUT] {
    $iterm disconnect
  }
  return $inst
}

# Pins that move to another net
proc move_pin {iterm net} {
  release_pin $iterm
  release $net
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "meco: net [$net getName] has no driving cell"
}

# Patch commands
proc command_tie {group level} {
  switch -- $level {
    high    { set from u_low;  set to u_high }
    low     { set from u_high; set to u_low }
    default { error "meco: tie $group takes high or low, not $level" }
  }
  set source [lindex [signal_pins [find_inst $group.$from] OUTPUT] 0]
  set target [lindex [signal_pins [find_inst $group.$to] OUTPUT] 0]
  set source_net [$source getNet]
  if {$source_net eq "NULL" || [llength [net_loads $source_net]] == 0} {
    error "meco: tie $group $level: $group.$from drives nothing"
  }
  set target_net [$target getNet]
  if {$target_net eq "NULL"} {
    set target_net [odb::dbNet_create $::block [unique_net_name [db_name $group.$to]]]
    release_pin $target
    $target connect $target_net
  }
  set loads [net_loads $source_net]
  foreach iterm $loads {
    move_pin $iterm $target_net
  }
  lappend ::record "tie $group $level: [llength $loads] loads from [pin_name $source] to [pin_name $target]"
}

# Buffers, or inverters in pairs, go between the net's driver and the
# loads named, nearest the loads first. A net takes every load when none
# is named, and a pin stands for its net and itself.
proc command_insert {target kind count load_names} {
  if {[string first / $target] >= 0} {
    set pin [find_pin $target]
    set net [$pin getNet]
    if {$net eq "NULL" || [$pin getIoType] ne "INPUT"} {
      error "meco: insert $target: not a connected input pin"
    }
    if {[llength $load_names] == 0} {
      set load_names [list $target]
    }
  } else {
    set net [find_net $target]
  }
  set net_name [$net getName]
  if {![string is integer -strict $count] || $count < 1} {
    error "meco: insert $net_name: count $count"
  }
  if {[llength $load_names] == 0} {
    set loads [net_loads $net]
  } else {
    set loads {}
    foreach name $load_names {
      set iterm [find_pin $name]
      if {[$iterm getNet] ne $net} {
        error "meco: insert $net_name: $name is not on the net"
      }
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    error "meco: insert $net_name: no cell loads, or the net reaches a port"
  }
  set points [list [inst_center [[net_driver $net] getInst]]]
  foreach iterm $loads {
    lappend points [inst_center [$iterm getInst]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set previous $net
  set inverting 0
  for {set index 0} {$index < $count} {incr index} {
    set inst [take_spare $kind $x $y]
    set inputs  [signal_pins $inst INPUT]
    set outputs [signal_pins $inst OUTPUT]
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      error "meco: insert $net_name: [[$inst getMaster] getName] is not a buffer or an inverter"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      set inverting [expr {!$inverting}]
    } elseif {![string match BUF* [[$inst getMaster] getName]] && ![string match HB* [[$inst getMaster] getName]]} {
      error "meco: insert $net_name: [[$inst getMaster] getName] is not a buffer or an inverter"
    }
    release $previous
    [lindex $inputs 0] connect $previous
    set output [lindex $outputs 0]
    if {[$output getNet] ne "NULL"} {
      $output disconnect
    }
    set next [odb::dbNet_create $::block [unique_net_name [$net getName]]]
    $output connect $next
    set previous $next
  }
  if {$inverting} {
    error "meco: insert $net_name: an odd number of inverters"
  }
  foreach iterm $loads {
    move_pin $iterm $previous
  }
  lappend ::record "insert $net_name: $count $kind, [llength $loads] loads moved to [$previous getName]"
}

# Reads the patch, one command a line; a line that is not a known command
# with its words stops the session.
set patch_file $::env(MECO_EDITS)
set channel [open $patch_file]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set arguments [lrange $words 1 end]
  set where "$patch_file, line $number"
  switch -- [lindex $words 0] {
    tie {
      if {[llength $arguments] != 2} {
        error "meco: $where: tie GROUP high|low"
      }
      command_tie {*}$arguments
    }
    insert {
      if {[llength $arguments] < 3} {
        error "meco: $where: insert NET|PIN KIND COUNT \[LOAD_PIN ...\]"
      }
      command_insert [lindex $arguments 0] [lindex $arguments 1] [lindex $arguments 2] [lrange $arguments 3 end]
    }
    spare {
      if {[llength $arguments] != 3} {
        error "meco: $where: spare LABEL KIND NEAR_INSTANCE"
      }
      lassign $arguments label kind near
      lassign [inst_center [find_inst $near]] x y
      dict set labels $label [take_spare $kind $x $y]
    }
    net {
      if {[llength $arguments] != 1} {
        error "meco: $where: net NAME"
      }
      if {[$block findNet [db_name $arguments]] ne "NULL" || [$block findInst [db_name $arguments]] ne "NULL"} {
        error "meco: $where: $arguments names a net or a cell"
      }
      odb::dbNet_create $block [db_name $arguments]
    }
    connect {
      if {[llength $arguments] != 2} {
        error "meco: $where: connect INSTANCE/PIN NET"
      }
      move_pin [find_pin [lindex $arguments 0]] [find_net [lindex $arguments 1]]
    }
    disconnect {
      if {[llength $arguments] != 1} {
        error "meco: $where: disconnect INSTANCE/PIN"
      }
      set iterm [find_pin $arguments]
      release_pin $iterm
      $iterm disconnect
    }
    default {
      error "meco: $where: unknown command [lindex $words 0]"
    }
  }
}
close $channel
foreach object $released {
  $object setDoNotTouch 1
}

# Base layers
# Every cell must keep its master, place, orientation and status.
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "meco: the cell count changed from [dict size $cells_before] to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_key $inst]} {
    error "meco: cell $name was added, moved or resized"
  }
}

# Nets whose pins changed
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    lappend reroute $name
  }
}
if {[llength $reroute] == 0} {
  error "meco: $patch_file changes no connection"
}
puts "meco: [dict size $used] spares used, [llength $reroute] nets to reroute"

set channel [open $out_dir/meco_edits.txt w]
foreach line $record {
  puts $channel $line
  puts "meco: $line"
}
foreach name $reroute {
  puts $channel "net $name"
}
close $channel

# Edited database
# The changed nets lose their wires here and are routed by meco_route.tcl
# in a session of their own.
foreach name $reroute {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db  $out_dir/6_edit.odb
write_def $out_dir/6_edit.def

# DEF carries no dont_touch and reads LOCKED cells back as FIRM, so the
# final session sets both again from this list.
set channel [open $out_dir/meco_marks.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $channel "inst [$inst getName]"
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    puts $channel "locked [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $channel "net [$net getName]"
  }
}
close $channel
