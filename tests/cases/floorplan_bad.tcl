# ============================================================================
# floorplan_bad.tcl: broken floorplan that check_floorplan must reject
# ============================================================================

# Sample buffer 0 turned to face the die edge
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_buffer_0* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# One sample pin moved to the north edge
set bterm [$block findBTerm smp_valid]
set die   [$block getDieArea]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
$pin setPlacementStatus PLACED
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M5] \
  [expr {[$die xMax] / 2}] [expr {[$die yMax] - 48}] [expr {[$die xMax] / 2 + 24}] [$die yMax]

# Signals allowed up to M8
set max_layer M8

# Die grown by one site
$block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 54}] [$die yMax]]

# Scan input downstream of a net, through the port buffer
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [next_scan_input [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  error "floorplan_bad: no scan input after [$net getName]"
}

# Chain 2 cut after 100 flops
set input [next_scan_input [[$block findBTerm "scan_in\[2\]"] getNet]]
for {set step 0} {$step < 100} {incr step} {
  set input [next_scan_input [[[$input getInst] findITerm QN] getNet]]
}
$input disconnect

# First flop of chain 5 clocked by ring_clk
set input [next_scan_input [[$block findBTerm "scan_in\[5\]"] getNet]]
[[$input getInst] findITerm CLK] connect [$block findNet ring_clk]
