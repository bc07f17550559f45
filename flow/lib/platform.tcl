# ============================================================================
# platform.tcl: kit files of the seven-layer ASAP7 platform
# ============================================================================

set kit_dir      [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir      [file join $kit_dir lib NLDM]
set platform_dir $::env(PLATFORM_DIR)

# Layers and cells
set tech_lef  [file join $platform_dir asap7_tech_7m.lef]
set cell_lefs {}
foreach vt $vt_list {
  lappend cell_lefs [file join $kit_dir lef asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef]
}
set site      asap7sc7p5t
set row_um    0.270
set site_um   0.054

# Liberty by corner
proc cell_libs {corner} {
  set libs {}
  foreach vt $::vt_list {
    set tag [string range $vt 0 end-2]
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend libs [file join $::lib_dir asap7sc7p5t_[format $group $vt $corner]]
    }
  }
  return $libs
}

# Macro views
# The fakeram Liberty views are typical only; every corner reads the same one.
set macro_lefs {}
set macro_libs {}
foreach macro $macro_masters {
  lappend macro_lefs [file join $kit_dir lef $macro.lef]
  lappend macro_libs [file join $lib_dir $macro.lib]
}

# Cells kept out of synthesis and repair
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
