# ============================================================================
# revision_bit_raised.tcl: revision bit 7 moved to its tie-high
# ============================================================================

# The revision cells are dont_touch, so the marks are cleared first.
set block [ord::get_db_block]
set low  [$block findInst {u_ring.g_revision\[7\].u_low}]
set high [$block findInst {u_ring.g_revision\[7\].u_high}]
set low_net  [[$low findITerm L] getNet]
set high_pin [$high findITerm H]
foreach object [list $low $high $low_net] {
  $object setDoNotTouch 0
}
set high_net [$high_pin getNet]
if {$high_net eq "NULL"} {
  set high_net [odb::dbNet_create $block revision_case_high]
  $high_pin connect $high_net
}
foreach iterm [$low_net getITerms] {
  if {[$iterm getInst] ne $low} {
    $iterm disconnect
    $iterm connect $high_net
  }
}
puts "check_revision: case moves bit 7's loads to its tie-high"
