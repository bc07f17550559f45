# ============================================================================
# dev_base.tcl: test spares and revision ties on a release database
# ============================================================================

# Release 1.2 has neither spare cells nor revision tie cells. This script
# adds both to a copy of its final database, so that the metal-only ECO
# flow can be run before a database that carries them exists. The result
# is a test input only and is never released.
source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/filler_cells.tcl
source $::env(FLOW_DIR)/lib/meco_route.tcl
read_db $::env(BASE_DB)
source $::env(FLOW_DIR)/lib/route_layers.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "dev_base: no instance $name"
  }
  return $inst
}
proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "dev_base: $name/$pin has no net"
  }
  return $net
}

# New cells
# Each entry is name, master and target point (um); detailed placement
# takes every one to the nearest free site. A gate's output net must not
# take the gate's name, because Yosys refuses a netlist where a cell and a
# wire share one.
set new_cells {}
proc add_cell {name master x y} {
  set name [string map {[ \\[ ] \\]} $name]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster ${master}_ASAP7_75t_L] $name]
  if {$inst eq "NULL"} {
    error "dev_base: could not create $name"
  }
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}
set changed {}
proc join_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
  dict set ::changed [$net getName] 1
}
proc new_net {name} {
  set name [string map {[ \\[ ] \\]} $name]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  dict set ::changed $name 1
  return $net
}

global_route -start_incremental

# Room for the new cells
set windows {{92 140 112 160} {118 78 138 92} {190 30 210 44}}
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match FILLER* $master] && ![string match DECAP* $master]} {
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "dev_base: $removed filler and decap cells removed"

# Revision ties
# The ring node reads ID bits 7:0 through one tie cell pair a bit. The
# select below is the register read of address 0 (ring_in_valid, the data
# beat of a read frame aimed at this node, not in reset), built from the
# registers' inverted outputs, and each bit ORs its tie with the select
# into the output register's D pin. With every bit on u_low the function
# is that of release 1.2.
set address_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend address_nets [pin_net "u_ring.frame_address_q\[$bit\]_reg" QN]
}
set partial {}
for {set group 0} {$group < 4} {incr group} {
  set gate [add_cell dev_revision_address_$group AND4x1 100 150]
  foreach pin {A B C D} net [lrange $address_nets [expr {4 * $group}] [expr {4 * $group + 3}]] {
    join_pin $gate $pin $net
  }
  set net [new_net dev_revision_address_${group}_y]
  join_pin $gate Y $net
  lappend partial $net
}
set gate [add_cell dev_revision_address AND4x1 100 150]
foreach pin {A B C D} net $partial {
  join_pin $gate $pin $net
}
set address_zero [new_net dev_revision_address_zero]
join_pin $gate Y $address_zero

set gate [add_cell dev_revision_beat NOR2x1 100 150]
join_pin $gate A [pin_net u_ring.data_beat_q_reg QN]
join_pin $gate B [pin_net u_ring.frame_target_q_reg QN]
set beat_target [new_net dev_revision_beat_y]
join_pin $gate Y $beat_target

set gate [add_cell dev_revision_frame AND4x1 100 150]
join_pin $gate A $address_zero
join_pin $gate B $beat_target
join_pin $gate C [pin_net u_ring.frame_write_q_reg QN]
join_pin $gate D [pin_net u_ring_reset.rst_q_reg QN]
set frame [new_net dev_revision_frame_y]
join_pin $gate Y $frame

set gate [add_cell dev_revision_select AND2x2 100 150]
join_pin $gate A $frame
join_pin $gate B [pin_net input443 Y]
set select [new_net dev_revision_select_y]
join_pin $gate Y $select

for {set bit 0} {$bit < 8} {incr bit} {
  set high [add_cell "u_ring.g_revision\[$bit\].u_high" TIEHIx1 100 150]
  set low  [add_cell "u_ring.g_revision\[$bit\].u_low"  TIELOx1 100 150]
  set high_net [new_net "u_ring.g_revision\[$bit\].high"]
  set low_net  [new_net "u_ring.g_revision\[$bit\].low"]
  join_pin $high H $high_net
  join_pin $low  L $low_net

  set term [add_cell dev_revision_term_$bit AND2x2 100 150]
  join_pin $term A $low_net
  join_pin $term B $select
  set term_net [new_net dev_revision_term_${bit}_y]
  join_pin $term Y $term_net

  set register [find_inst "u_ring.ring_out_data\[$bit\]_reg"]
  set data [[$register findITerm D] getNet]
  [$register findITerm D] disconnect
  dict set changed [$data getName] 1
  set merge [add_cell dev_revision_merge_$bit OR2x2 100 150]
  join_pin $merge A $data
  join_pin $merge B $term_net
  set merged [new_net dev_revision_data_$bit]
  join_pin $merge Y $merged
  join_pin $register D $merged
}

# Spare groups
# Every input is tied to the group's own TIELO cell, and every output is
# left open.
set spare_rows {}
foreach {group region x y} {spare_ring ring 102 145 spare_middle middle 128 85 spare_east east 200 37} {
  set tie [add_cell ${group}_tielo TIELOx1 $x $y]
  set tie_net [new_net ${group}_tie]
  join_pin $tie L $tie_net
  lappend spare_rows [list ${group}_tielo TIELOx1_ASAP7_75t_L tielo $region $tie]
  foreach {cell master kind} {buf_0 BUFx2 buf buf_1 BUFx2 buf inv_0 INVx2 inv inv_1 INVx2 inv
                              nand2 NAND2x1 nand2 nor2 NOR2x1 nor2} {
    set inst [add_cell ${group}_$cell $master $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq "INPUT"} {
        join_pin $inst [[$iterm getMTerm] getName] $tie_net
      }
    }
    lappend spare_rows [list ${group}_$cell ${master}_ASAP7_75t_L $kind $region $inst]
  }
}

# Legalization
# Every other cell is LOCKED, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
check_placement -verbose
global_connect
puts "dev_base: [llength $new_cells] cells added, [dict size $changed] nets to route"

# Route
reroute_nets dev_base [dict keys $changed] $out_dir/dev_base_drc.rpt

# Spare table
set channel [open $out_dir/spares.csv w]
puts $channel "name,master,kind,region,x_um,y_um,dont_touch"
foreach row $spare_rows {
  lassign $row name master kind region inst
  set box [$inst getBBox]
  puts $channel [format "%s,%s,%s,%s,%.3f,%.3f,%d" $name $master $kind $region \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst isDoNotTouch]]
}
close $channel

write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/6_final.v
