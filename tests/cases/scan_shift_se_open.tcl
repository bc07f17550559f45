# ============================================================================
# scan_shift_se_open.tcl: chain 3 with one flop's scan enable open
# ============================================================================

# The chain still traces whole, so only the shift simulation can find it.
set block [ord::get_db_block]
set first NULL
foreach iterm [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
[$first findITerm SE] disconnect
puts "scan_shift: case opens SE of [$first getName]"
