# ============================================================================
# meco_route.tcl: route of changed nets with every other wire held
# ============================================================================

# A detailed route on the routed database takes up every net that has a
# guide, and the final database keeps the guides of all of them, so the
# router reroutes the whole block and moves unchanged wires. This session
# reads the edited DEF instead, turns the wires of every unchanged net into
# special wires, which the router treats as fixed, and routes only the
# changed nets. Their wires are spliced back into the edited DEF later.

source $::env(FLOW_DIR)/lib/open.tcl
read_def $out_dir/6_edit.def
read_sdc constraints/tdmr_det_flow.sdc
source $::env(FLOW_DIR)/lib/route_layers.tcl
set block [ord::get_db_block]

# Changed nets
set changed {}
set channel [open $out_dir/meco_edits.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^net (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "meco_route: net $name of meco_edits.txt is not in 6_edit.def"
    }
    dict set changed $name 1
  }
}
close $channel
if {[dict size $changed] == 0} {
  error "meco_route: meco_edits.txt names no net"
}

# Held nets
# Segments keep their extensions and vias their place, as the wire path
# gives them.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $::path_itr begin $wire
  while {[$::path_itr getNextPath $::path]} {
    while {[$::path_itr getNextShape $::path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $::path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
}
proc free_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  hold_net $net
  dict set held [$net getName] $net
}
puts "meco_route: [dict size $held] nets held, [dict size $changed] changed nets to route"

# Route
# Global route sees the held wires as blockages, so it is allowed to end
# congested; the guides only steer the detailed route. A marker against a
# held wire frees that net, which is routed again with the changed nets in
# the next round.
set drc_file $out_dir/meco_drc.rpt
set freed {}
for {set round 1} {$round <= 3} {incr round} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -allow_congestion -verbose
  detailed_route \
    -output_drc           $drc_file \
    -drc_report_iter_step 1 \
    -verbose 1

  set channel [open $drc_file]
  set report [read $channel]
  close $channel
  set markers [llength [regexp -all -inline {violation type:} $report]]
  puts "meco_route: round $round ends with $markers markers"
  if {$markers == 0} {
    break
  }
  set blocking {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    if {[dict exists $held $name] && ![dict exists $freed $name]} {
      dict set blocking $name 1
    }
  }
  if {[dict size $blocking] == 0} {
    puts "meco_route: no held net takes part in the markers"
    break
  }
  foreach name [dict keys $blocking] {
    free_net [dict get $held $name]
    dict set freed $name $round
  }
  puts "meco_route: freed [join [dict keys $blocking]]"
}

# Routed nets
# A changed net left with one pin has no wire. The final session judges
# the markers, after the database is written.
set channel [open $out_dir/meco_routed.txt w]
foreach name [concat [dict keys $changed] [dict keys $freed]] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $channel $name
  }
}
close $channel
puts "meco_route: [dict size $changed] changed and [dict size $freed] freed nets routed"
write_def $out_dir/6_route.def
