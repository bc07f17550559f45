# ============================================================================
# scan_shift_wrong_clock.tcl: first flop of chain 7 moved to det_clk
# ============================================================================

set block [ord::get_db_block]
set first NULL
foreach iterm [[[$block findBTerm "scan_in\[7\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
set clock [$first findITerm CLK]
$clock disconnect
$clock connect [[$block findBTerm det_clk] getNet]
puts "scan_shift: case clocks [$first getName] from det_clk"
