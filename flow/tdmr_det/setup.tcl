# ============================================================================
# setup.tcl: tdmr_det settings for every flow stage
# ============================================================================

set design   tdmr_det
set threads  8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Threshold voltages
# LVT maps the logic and clocks; repair may swap to SLVT on critical paths.
set vt_list  {LVT SLVT}

# Macros
set macro_masters {fakeram7_256x32 fakeram7_64x256 fakeram7_128x64}

# Clock gate cell
set icg_cell ICGx2_ASAP7_75t_L

# Outline
# Fixed at RTL freeze from 46% utilization of the frozen netlist at 1.5:1
# (4,631 sites by 617 rows, die 254.394 x 170.91 um).
set core_sites 4631
set core_rows  617

# Macro bands, west to east (um)
set west_band_um        50.0
set center_band_um      44.0
set east_band_um        52.5
set buffer_channel_um   8.0
set table_channel_um    10.0
set history_channel_um  15.0
set output_column_um    4.0
set macro_halo_um       1.0

# Placement
set place_density       0.62

# Routing layers
set min_layer       M2
set max_layer       M7
set min_clock_layer M6
