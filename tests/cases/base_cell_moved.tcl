# ============================================================================
# base_cell_moved.tcl: one register moved east by one site
# ============================================================================

set block [ord::get_db_block]
set inst  [$block findInst {u_ring.ring_out_data\[10\]_reg}]
set site  [[lindex [$block getRows] 0] getSite]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + [$site getWidth]}] $y
puts "base_fingerprint: case moves [$inst getName] from ($x, $y) to ([lindex [$inst getLocation] 0], $y)"
