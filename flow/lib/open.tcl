# ============================================================================
# open.tcl: libraries, corners and RC for every OpenROAD stage
# ============================================================================

source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set out_dir $::env(OUT_DIR)
set_thread_count $threads

# Layers and cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Expected Liberty warnings
# The kit's Liberty has output-pin timing groups (STA-1212), and the SRAM
# views are read once a corner (STA-1140).
suppress_message STA 1212
suppress_message STA 1140

# Corners
# SS (0.63 V, 100 C) is the setup corner and FF (0.77 V, 25 C) the hold
# corner. The SRAMs have one typical view, read at both.
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
  foreach lib [concat [cell_libs $tag] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}

# Loads a stage database and the flow's constraints
proc open_stage {db_file} {
  read_db $db_file
  read_sdc constraints/tdmr_det_flow.sdc
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::dont_use
}
