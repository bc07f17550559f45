# ============================================================================
# filler_cells.tcl: filler and decap cells of each threshold voltage
# ============================================================================

# Filler cells
# Each threshold voltage in use needs fillers of its own implant, decaps
# first, so that the wells and rails run unbroken between taps.
set filler_cells {}
foreach flavor {L SL} {
  foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${pattern}_ASAP7_75t_${flavor}
  }
}
