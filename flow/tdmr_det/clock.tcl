# ============================================================================
# clock.tcl: tdmr_det clock tree, SRAM clock pins and hold repair
# ============================================================================

# Wire model
# The tree is estimated and routed on M5 and above, whose resistance is a
# third of the platform's default clock wire.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M7

# SRAM clock pins
# The SRAM clock pins leave the net while the tree is built and then join
# the nearest leaf net of the register tree, so each SRAM is clocked about
# 40 ps early, which covers most of its 50 ps input hold.
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# Tree
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none

# SRAM leaves
# Only leaf nets reached from the det_clk pin through buffers alone qualify;
# a net behind a clock gate would stop the SRAM's clock with the gate.
proc ungated_leaf {inst} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "det_clk"}]
    }
    set inst NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]] && [ungated_leaf $inst]} {
    lappend leaves $inst
  }
}
foreach item $sram_clock_pins {
  lassign $item pin root
  lassign [[$pin getInst] getLocation] x y
  set nearest $root
  set best    -1
  foreach inst $leaves {
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best < 0 || $distance < $best} {
      set best    $distance
      set nearest [[$inst findITerm Y] getNet]
    }
  }
  $pin connect $nearest
}
puts "clock: [llength $sram_clock_pins] SRAM clock pins on [llength $leaves] ungated leaf nets"
