# ============================================================================
# eco.tcl: tdmr_det edits on the routed database
# ============================================================================

# The edits are repair on extracted parasitics: setup at SS first, then
# hold at SS and FF, with 5 ps of hold margin for the difference to the
# sign-off extraction. The nets on every new, resized or moved cell are
# returned for rerouting.
set block [ord::get_db_block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
puts "eco: [dict size $changed] nets on changed cells"
return [dict keys $changed]
