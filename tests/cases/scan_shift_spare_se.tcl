# ============================================================================
# scan_shift_spare_se.tcl: used spare flop's scan enable on scan_en
# ============================================================================

# The cmd_lost flop of release 1.4 must keep SE on its group's tie-low.
set block [ord::get_db_block]
set flop [$block findInst spare_ecs_west_north_g6_flop_0]
set scan_en [[$block findBTerm scan_en] getNet]
set pin [$flop findITerm SE]
$flop setDoNotTouch 0
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $scan_en
puts "scan_shift: case moves SE of [$flop getName] to scan_en"
