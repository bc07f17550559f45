# ============================================================================
# feed_points.tcl: integration feed pattern against the M7 straps
# ============================================================================

# Usage: openroad -exit scripts/feed_points.tcl with DB_FILE, NOTES_FILE (the
# integration notes) and SOURCES_FILE (the sign-off configuration) set.
read_db $::env(DB_FILE)
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# Pattern rows of the notes: rail, first x and y, pitch, columns, rows
set channel [open $::env(NOTES_FILE) r]
set notes [read $channel]
close $channel
set number {(\d+(?:\.\d+)?)}
set patterns [dict create]
foreach line [split $notes "\n"] {
  if {[regexp "^(VDD|VSS)\\s+$number\\s+$number\\s+$number\\s+(\\d+)\\s+(\\d+)\\s*\$" $line -> net x0 y0 pitch columns rows]} {
    if {[dict exists $patterns $net]} {
      fail "$net has two pattern rows in $::env(NOTES_FILE)"
    }
    dict set patterns $net [list $x0 $y0 $pitch $columns $rows]
  }
}

# Sources of the sign-off configuration
set channel [open $::env(SOURCES_FILE) r]
set configuration [read $channel]
close $channel

foreach net {VDD VSS} {
  if {![dict exists $patterns $net]} {
    fail "no $net pattern row in $::env(NOTES_FILE)"
    continue
  }
  lassign [dict get $patterns $net] x0 y0 pitch columns rows
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      lappend points [format "%.3f %.3f" [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    }
  }

  # Straps of the rail and of the other rail
  set straps [dict create VDD {} VSS {}]
  foreach rail {VDD VSS} {
    foreach swire [[$block findNet $rail] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          dict lappend straps $rail [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set landed 0
  foreach point $points {
    lassign $point x y
    set x_dbu [ord::microns_to_dbu $x]
    set y_dbu [ord::microns_to_dbu $y]
    set on {}
    dict for {rail boxes} $straps {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x_dbu > $bx0 && $x_dbu < $bx1 && $y_dbu > $by0 && $y_dbu < $by1} {
          lappend on $rail
          break
        }
      }
    }
    if {$net ni $on} {
      if {[llength $on]} {
        fail "$net feed point ($x, $y) lands on a [join $on { }] strap"
      } else {
        fail "$net feed point ($x, $y) lands on no M7 strap"
      }
    } else {
      incr landed
    }
  }

  # The same points in the sign-off configuration
  set configured {}
  foreach line [split $configuration "\n"] {
    if {![regexp "^sources\\.$net\\s*=" $line]} {
      continue
    }
    foreach {match layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
      lappend configured [format "%.3f %.3f" $x $y]
    }
  }
  set missing [lmap point $points {expr {$point in $configured ? [continue] : $point}}]
  set extra   [lmap point $configured {expr {$point in $points ? [continue] : $point}}]
  if {[llength $missing] || [llength $extra]} {
    fail "$net pattern differs from the sign-off sources: [llength $missing] points not configured, [llength $extra] configured points not in the pattern"
  }
  puts [format "feed_points: %s %d points from (%s, %s) at %s um, %d on %s straps, %d sources configured" \
    $net [llength $points] $x0 $y0 $pitch $landed $net [llength $configured]]
}

foreach failure $failures {
  puts "FAIL feed_points $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS feed_points"
