# ============================================================================
# spares_group_removed.tcl: one ECS spare group deleted
# ============================================================================

# The cells and their tie-low net are dont_touch, which odb enforces, so
# the marks are cleared first.
set block [ord::get_db_block]
set removed 0
set low_net [$block findNet spare_ecs_east_north_g3_low]
$low_net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_ecs_east_north_g3_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "check_spares: case removes $removed cells of group ecs_east_north g3"
