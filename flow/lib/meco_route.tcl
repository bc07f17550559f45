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

# Changed nets route on M4 and above
# The router judges plain spacing against the held (special) wires but not
# every corner rule: sign-off's routing check failed a VIA34 of ring_rst
# 19.3 nm from the end of net434's M3 wire, where the router had seen no
# marker. Global route therefore takes no capacity from M2 and M3, the
# layers that the held wires crowd, so that the guides run on M4 and above
# and the lower layers carry little more than the pin access.
set_global_routing_layer_adjustment M2-M3 1.0
set block [ord::get_db_block]

# Changed nets
# meco_freed.txt holds the nets that an earlier round freed, which are
# routed again with the changed ones.
proc read_nets {file_name pattern} {
  set names {}
  if {![file exists $file_name]} {
    return $names
  }
  set channel [open $file_name]
  foreach line [split [read $channel] "\n"] {
    if {[regexp $pattern $line -> name]} {
      if {[[ord::get_db_block] findNet $name] eq "NULL"} {
        error "meco_route: net $name of $file_name is not in 6_edit.def"
      }
      dict set names $name 1
    }
  }
  close $channel
  return $names
}
set changed [read_nets $out_dir/meco_edits.txt {^net (\S+)$}]
if {[dict size $changed] == 0} {
  error "meco_route: meco_edits.txt names no net"
}
set freed [read_nets $out_dir/meco_freed.txt {^(\S+)$}]
set routed [dict merge $changed $freed]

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

# Patches
# The wire path leaves out the RECT patches that the router adds to a wire,
# so they are read from the edited DEF by net and held with the rest.
set patches {}
set channel [open $out_dir/6_edit.def]
set in_nets 0
set net_name ""
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net_name $name
  }
  if {[regexp {(M\d+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $channel
set tech [ord::get_db_tech]
proc hold_patches {net} {
  if {![dict exists $::patches [$net getName]]} {
    return
  }
  set swire [lindex [$net getSWires] 0]
  foreach patch [dict get $::patches [$net getName]] {
    lassign $patch layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$::tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
}

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $routed [$net getName]]} {
    continue
  }
  hold_net $net
  hold_patches $net
  dict set held [$net getName] $net
}
puts "meco_route: [dict size $held] nets held with [llength [concat {*}[dict values $patches]]] patches, [dict size $changed] changed and [dict size $freed] freed nets to route"

# Route
# Global route sees the held wires as blockages, so it is allowed to end
# congested; the guides only steer the detailed route.
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion -verbose
set drc_file $out_dir/meco_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -drc_report_iter_step 1 \
  -verbose 1

# Held nets in a marker
# Such a net is freed and the make rule runs this session again, from the
# edited DEF, with that net routed too.
set channel [open $drc_file]
set report [read $channel]
close $channel
set markers [llength [regexp -all -inline {violation type:} $report]]
set blocking {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  if {[dict exists $held $name]} {
    dict set blocking $name 1
  }
}
set channel [open $out_dir/meco_freed.txt a]
foreach name [dict keys $blocking] {
  puts $channel $name
}
close $channel
set channel [open $out_dir/meco_open.txt w]
foreach name [dict keys $blocking] {
  puts $channel $name
}
close $channel
if {[dict size $blocking] > 0} {
  puts "meco_route: $markers markers, held nets freed for the next round: [join [dict keys $blocking]]"
} else {
  puts "meco_route: $markers markers, none on a held net"
}

# Routed nets
# A changed net left with one pin has no wire. The final session judges
# the markers, after the database is written.
set channel [open $out_dir/meco_routed.txt w]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $channel $name
  }
}
close $channel
puts "meco_route: [dict size $changed] changed and [dict size $freed] freed nets routed"
write_def $out_dir/6_route.def
