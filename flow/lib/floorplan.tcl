# ============================================================================
# floorplan.tcl: outline, macros, pins, taps, scan flops and grid
# ============================================================================

source $::env(FLOW_DIR)/lib/open.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/spares.tcl
source $::env(BLOCK_DIR)/spares.tcl

# Netlist
read_verilog $out_dir/1_synth.v
link_design $design
read_sdc constraints/tdmr_det_flow.sdc
source $platform_dir/setRC.tcl

# Outline
# The core is the block's fixed outline in whole sites and rows; the
# synthesis area is reported against it.
set block       [ord::get_db_block]
set synth_area  0.0
set macro_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set synth_area [expr {$synth_area + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set core_width  [expr {$site_um * $core_sites}]
set core_height [expr {$row_um * $core_rows}]
set margin      2.16
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/make_tracks.tcl
set outline [open $out_dir/outline.txt w]
puts $outline [format "synth_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_um %.3f %.3f" \
  $synth_area $macro_area $core_width $core_height]
close $outline
puts [format "floorplan: cells and macros %.0f um2 (macros %.0f), core %.2f x %.2f um, utilization %.1f%%" \
  $synth_area $macro_area $core_width $core_height [expr {100.0 * $synth_area / ($core_width * $core_height)}]]

# Macros, pins and blockages
source $::env(BLOCK_DIR)/floorplan.tcl

# Taps and rows
# Rows stop a halo short of every macro, so no cell abuts an SRAM.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# Scan flops
scan_swap

# Power grid
source $::env(BLOCK_DIR)/power.tcl

# Tie cells apart
# The revision cells are dont_touch first, since tie repair would replace
# each by new cells at its loads.
keep_cells [cells_matching $revision_pattern]
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
check_revision_cells floorplan

write_db $out_dir/2_floorplan.odb
report_design_area
