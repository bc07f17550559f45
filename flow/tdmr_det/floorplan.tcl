# ============================================================================
# floorplan.tcl: tdmr_det macro bands, pins and blockages
# ============================================================================

set block [ord::get_db_block]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
              [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] x0 y0 x1 y1
set core_x0 [ord::dbu_to_microns $x0]
set core_y0 [ord::dbu_to_microns $y0]
set core_x1 [ord::dbu_to_microns $x1]
set core_y1 [ord::dbu_to_microns $y1]
set middle  [expr {($core_y0 + $core_y1) / 2}]

# Edge clearance
# place_macro snaps each SRAM to put its pins on M4 tracks (0.048 um), and
# may round outward; asking one track inside keeps the SRAM in the core.
set track_um 0.048

# Finds macros by master and instance pattern; returns {name match ...}
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName] -> index]} {
      lappend found [$inst getName] $index
    }
  }
  return $found
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$cell getWidth]] [ord::dbu_to_microns [$cell getHeight]]]
}

# Orientation with pins facing east or west, north or south half
# fakeram pins lie on the west edge in R0.
proc facing {pins half} {
  return [dict get {east,north MY west,north R0 east,south R180 west,south MX} $pins,$half]
}

# Sample buffers
# Buffer i holds context i/2, in lane (i/2) mod 2. Each context's ping-pong
# pair faces across a shared pin channel, lane 0 along the north edge and
# lane 1 along the south edge.
lassign [macro_size fakeram7_256x32] buffer_w buffer_h
set buffers [find_macros fakeram7_256x32 {u_split[./]u_buffer_(\d+)[./]u_macro}]
if {[llength $buffers] != 16} {
  error "floorplan: expected 8 sample buffers, found [expr {[llength $buffers] / 2}]"
}
foreach {name index} $buffers {
  set context [expr {$index / 2}]
  set half    [expr {$context % 2 ? "south" : "north"}]
  set pair    [expr {$context / 2}]
  set side    [expr {$index % 2}]
  set x [expr {$core_x0 + $pair * (2 * $buffer_w + $buffer_channel_um) + $side * ($buffer_w + $buffer_channel_um)}]
  set y [expr {$half eq "north" ? $core_y1 - $buffer_h - $track_um : $core_y0 + $track_um}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [facing [expr {$side ? "west" : "east"}] $half]
}

# Predictor table
# On the centerline of the center-west band, pins west to a 10 um channel.
lassign [macro_size fakeram7_64x256] table_w table_h
set table [find_macros fakeram7_64x256 {u_coef[./]u_table[./]u_macro()}]
if {[llength $table] != 2} {
  error "floorplan: expected one predictor table"
}
set table_x [expr {$core_x0 + $west_band_um + $table_channel_um}]
place_macro -macro_name [lindex $table 0] \
  -location [list $table_x [expr {$middle - $table_h / 2}]] -orientation R0

# Survivor history
# Each lane's banks stack in two columns, lo and hi facing each other across
# the traceback channel, bank 0 at the die edge; an output register column
# stays free inside the east edge.
lassign [macro_size fakeram7_128x64] history_w history_h
set history [find_macros fakeram7_128x64 {u_trace(\d[./]u_history_\d_(?:lo|hi))[./]u_macro}]
if {[llength $history] != 24} {
  error "floorplan: expected 12 history macros, found [expr {[llength $history] / 2}]"
}
# Stacked banks stand 0.54 um apart: abutted, the rdata[0] pin at one
# macro's edge came within M4 spacing of the next macro's obstruction, a
# marker that routing cannot clear.
set history_pitch [expr {$history_h + 0.54}]
set column_hi [expr {$core_x1 - $output_column_um - $history_w}]
set column_lo [expr {$column_hi - $history_channel_um - $history_w}]
foreach {name key} $history {
  regexp {^(\d)[./]u_history_(\d)_(lo|hi)$} $key -> lane bank word
  set half [expr {$lane ? "south" : "north"}]
  set x    [expr {$word eq "lo" ? $column_lo : $column_hi}]
  set y    [expr {$lane ? $core_y0 + $track_um + $bank * $history_pitch : $core_y1 - $track_um - $bank * $history_pitch - $history_h}]
  place_macro -macro_name $name -location [list $x $y] \
    -orientation [facing [expr {$word eq "lo" ? "east" : "west"}] $half]
}

# Pin channels
# Soft blockages keep logic out of the SRAM pin channels during global
# placement; the channels keep their rows for the hold buffers of the macro
# inputs, which legalization may place there.
foreach half {north south} {
  set y_low  [expr {$half eq "north" ? $core_y1 - $buffer_h : $core_y0}]
  for {set pair 0} {$pair < 2} {incr pair} {
    set x_low [expr {$core_x0 + $pair * (2 * $buffer_w + $buffer_channel_um) + $buffer_w}]
    create_blockage -soft \
      -region [list $x_low $y_low [expr {$x_low + $buffer_channel_um}] [expr {$y_low + $buffer_h}]]
  }
}
create_blockage -soft \
  -region [list [expr {$table_x - $table_channel_um}] [expr {$middle - $table_h / 2}] $table_x [expr {$middle + $table_h / 2}]]

# Pins
# Samples enter on the west edge beside the splitter, LLRs leave on the east
# edge by lane, the ring runs over the center-west band, and det_clk sits at
# the middle of the south edge with the reset and scan pins around it.
set die_x1 [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_y1 [ord::dbu_to_microns [[$block getDieArea] yMax]]
set center [expr {$die_x1 / 2}]
# The pin is pushed inside the die and onto an M5 track; centred on the
# edge it would stand 0.12 um outside the block's abstract.
place_pin -pin_name det_clk -layer M5 -location [list $center 0] -pin_size {0.024 0.24} \
  -force_to_die_boundary

set lane_pins {0 {} 1 {}}
for {set lane 0} {$lane < 2} {incr lane} {
  set names [list "llr_valid\[$lane\]" "llr_ready\[$lane\]"]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "llr_data\[$bit\]"
  }
  dict set lane_pins $lane $names
}
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - 24}] [expr {$middle + 24}]] \
  -pin_names [get_ports {smp_*}]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$middle + 4}] [expr {$core_y1 - 4}]] \
  -pin_names [get_ports [dict get $lane_pins 0]]
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$core_y0 + 4}] [expr {$middle - 4}]] \
  -pin_names [get_ports [dict get $lane_pins 1]]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$core_x0 + $west_band_um}] \
                                                       [expr {$core_x0 + $west_band_um + $center_band_um}]] \
  -pin_names [get_ports {ring_*}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$center - 30}] [expr {$center + 30}]] \
  -pin_names [get_ports {det_rst_n scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
