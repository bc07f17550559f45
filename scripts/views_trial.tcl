# ============================================================================
# views_trial.tcl: abstract placed twice in a test outline
# ============================================================================

# Usage: openroad -exit scripts/views_trial.tcl with LEF_FILE and PLATFORM_DIR
# set, and optionally CASE_FILE, a script sourced to alter the abstract's text.
source flow/tdmr_det/setup.tcl
source flow/lib/platform.tcl
set work_dir [file dirname $::env(LEF_FILE)]/../views_check
file mkdir $work_dir

set channel [open $::env(LEF_FILE) r]
set lef_text [read $channel]
close $channel
set lef_file    $::env(LEF_FILE)
set neighbor_um 60.0
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
  set lef_file $work_dir/${design}_case.lef
  set channel [open $lef_file w]
  puts -nonewline $channel $lef_text
  close $channel
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

# ============================================================================
# Test outline
# ============================================================================

# Two copies side by side, with 60 um for the equalizer west of each and
# the decoder east of each. The origins lie on 1.728 um in x and 8.64 um in
# y, common multiples of the site, the rows and every track pitch, so the
# pins keep the top level's tracks.
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
read_lef $lef_file
set master [[ord::get_db] findMaster $design]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

set grid_x    1.728
set grid_y    8.64
set neighbor  [expr {$grid_x * ceil($neighbor_um / $grid_x)}]
set step      [expr {$grid_x * ceil(($width + $neighbor) / $grid_x)}]
set margin    $grid_y
set die_x1    [expr {$neighbor + 2 * $step}]
set die_y1    [expr {$grid_y * ceil(($height + 2 * $margin) / $grid_y)}]

set channel [open $work_dir/trial.v w]
puts $channel "module trial ();\n  $design first ();\n  $design second ();\nendmodule"
close $channel
read_verilog $work_dir/trial.v
link_design trial
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] -core_area [list 0 0 $die_x1 $die_y1] -site $site
source $platform_dir/make_tracks.tcl

place_inst -name first  -origin [list $neighbor $margin] -orientation R0 -status FIRM
place_inst -name second -origin [list [expr {$neighbor + $step}] $margin] -orientation R0 -status FIRM
puts [format "views_trial: outline %.3f x %.3f um, copies at x = %.3f and %.3f um" \
  $die_x1 $die_y1 $neighbor [expr {$neighbor + $step}]]

# Room for the neighbors
# check_placement judges the rows and cells only, so each copy is held to
# the outline and to 60 um of free room on its west and east sides here.
set block [ord::get_db_block]
set east_of_last 0
foreach name {first second} {
  set box [[$block findInst $name] getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$x0 - $east_of_last < 60.0 - 0.0005} {
    fail [format "copy %s has %.3f um of room on its west side, under 60 um" $name [expr {$x0 - $east_of_last}]]
  }
  if {[$box yMin] < 0 || [ord::dbu_to_microns [$box yMax]] > $die_y1} {
    fail "copy $name is outside the test outline"
  }
  set east_of_last $x1
}
if {$die_x1 - $east_of_last < 60.0 - 0.0005} {
  fail [format "copy second has %.3f um of room on its east side, under 60 um" [expr {$die_x1 - $east_of_last}]]
}

if {[catch {check_placement -verbose} message]} {
  fail "check_placement: [string trim $message]"
} else {
  puts "views_trial: check_placement clean"
}

# ============================================================================
# Pin reach
# ============================================================================

# Each signal pin must sit on a track of the test outline and gets a stub on
# its own layer from the pin out to 5 um past its copy's edge. The stub must
# keep the layer's spacing to every obstruction and to every other pin of
# both copies.
set reach [ord::microns_to_dbu 5.0]
set shapes [dict create]
# Both copies stand in R0, so a master shape moves by the copy's origin.
proc placed {inst shape} {
  lassign [$inst getOrigin] x y
  return [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
               [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
}
foreach inst [$block getInsts] {
  foreach obstruction [$master getObstructions] {
    dict lappend shapes [[$obstruction getTechLayer] getName] \
      [list obs [$inst getName] {*}[placed $inst $obstruction]]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        dict lappend shapes [[$geometry getTechLayer] getName] \
          [list pin "[$inst getName]/[$mterm getName]" {*}[placed $inst $geometry]]
      }
    }
  }
}

set checked   0
set reachable 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name "[$inst getName]/[$mterm getName]"
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer   [$geometry getTechLayer]
        set spacing [$layer getSpacing]
        lassign [placed $inst $geometry] x0 y0 x1 y1
        if {$x0 <= [$box xMin]} {
          set stub [list [expr {[$box xMin] - $reach}] $y0 $x1 $y1]
        } elseif {$x1 >= [$box xMax]} {
          set stub [list $x0 $y0 [expr {[$box xMax] + $reach}] $y1]
        } elseif {$y0 <= [$box yMin]} {
          set stub [list $x0 [expr {[$box yMin] - $reach}] $x1 $y1]
        } elseif {$y1 >= [$box yMax]} {
          set stub [list $x0 $y0 $x1 [expr {[$box yMax] + $reach}]]
        } else {
          fail "$name is unreachable: it touches no edge of its copy"
          continue
        }
        incr checked
        set grid [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set on_track [expr {[lsearch -exact [$grid getGridY] [expr {($y0 + $y1) / 2}]] >= 0}]
        } else {
          set on_track [expr {[lsearch -exact [$grid getGridX] [expr {($x0 + $x1) / 2}]] >= 0}]
        }
        if {!$on_track} {
          fail "$name is off the test outline's [$layer getName] tracks"
        }
        lassign $stub sx0 sy0 sx1 sy1
        set blockers {}
        foreach shape [dict get $shapes [$layer getName]] {
          lassign $shape kind owner bx0 by0 bx1 by1
          if {$kind eq "pin" && $owner eq $name} {
            continue
          }
          if {$sx0 < $bx1 + $spacing && $bx0 - $spacing < $sx1 && $sy0 < $by1 + $spacing && $by0 - $spacing < $sy1} {
            lappend blockers "$kind of $owner"
          }
        }
        if {[llength $blockers]} {
          fail "$name is unreachable on [$layer getName]: [lindex $blockers 0]"
        } else {
          incr reachable
        }
      }
    }
  }
}

# ============================================================================
# Result
# ============================================================================

puts "views_trial: $reachable of $checked pin shapes reachable from outside their copy"
foreach failure [lrange $failures 0 19] {
  puts "FAIL views_trial $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL views_trial and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS views_trial"
