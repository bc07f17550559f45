# ============================================================================
# spares_group_removed.tcl: one ECS spare group deleted
# ============================================================================

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_ecs_east_north_g3_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "check_spares: case removes $removed cells of group ecs_east_north g3"
