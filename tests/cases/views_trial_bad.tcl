# ============================================================================
# views_trial_bad.tcl: stock obstructions and no room between the copies
# ============================================================================

# Every routing layer obstructed over the whole outline, pins included, as
# write_abstract_lef -bloat_occupied_layers leaves it
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> width height
set stock "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  append stock "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
regsub {  OBS\n.*?\n  END\n} $lef_text "$stock  END\n" lef_text

# The copies overlapping by 10 um
set neighbor_um -10.0
