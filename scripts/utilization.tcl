# ============================================================================
# utilization.tcl: cell and macro area over the core
# ============================================================================

# Usage: openroad -no_init -exit scripts/utilization.tcl with DB_FILE and
# LIMIT_PCT set.
set db_file   $::env(DB_FILE)
set limit_pct $::env(LIMIT_PCT)
read_db $db_file
set block [ord::get_db_block]

proc um2 {width height} {
  return [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}]
}

# Areas by kind
# Taps count as cells; fill and decap are left out, since they only take
# space that placement left free. Spare cells (spare_*) count as cells and
# are also shown apart.
set spare_area  0.0
set spare_count 0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cell_count 0
set tap_count  0
set macro_count 0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set area   [um2 [$master getWidth] [$master getHeight]]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + $area}]
    incr tap_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
      incr spare_count
    }
  }
}
set core      [$block getCoreArea]
set core_area [um2 [$core dx] [$core dy]]
if {$core_area <= 0 || $cell_count == 0} {
  puts "FAIL utilization no core or no cells in $db_file"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Report
puts [format "utilization: core          %10.1f um2 (%.2f x %.2f um)" $core_area [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts [format "utilization: cells         %10.1f um2 (%d)" $cell_area $cell_count]
puts [format "utilization: taps          %10.1f um2 (%d)" $tap_area $tap_count]
puts [format "utilization: macros        %10.1f um2 (%d)" $macro_area $macro_count]
puts [format "utilization: spares        %10.1f um2 (%d), %.2f%% of the cell area" $spare_area $spare_count \
  [expr {100.0 * $spare_area / $cell_area}]]
puts [format "utilization: cells only    %10.2f %%" [expr {100.0 * $cell_area / $core_area}]]

set figure [format "%.2f%% of the core (limit %s%%)" $utilization $limit_pct]
if {$unplaced} {
  puts "FAIL utilization $figure, $unplaced instances not placed"
  exit 1
}
if {$utilization > $limit_pct} {
  puts "FAIL utilization $figure"
  exit 1
}
puts "PASS utilization $figure"
