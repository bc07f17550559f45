# ============================================================================
# views_pins_bad.tcl: abstract with misplaced pins and a grown outline
# ============================================================================

proc edit_pin {name body} {
  set start [string first "PIN $name\n" $::lef_text]
  set end   [string first "END $name\n" $::lef_text $start]
  set block [string range $::lef_text $start $end]
  set ::lef_text [string replace $::lef_text $start $end [apply [list block $body] $block]]
}

# det_clk centred on the south edge, 0.12 um outside the die
edit_pin det_clk {regsub {\mRECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;} $block {RECT 127.185 -0.12 127.209 0.12 ;}}

# smp_valid half a track off the M4 grid
edit_pin smp_valid {
  regexp {\mRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $block -> x0 y0 x1 y1
  regsub {\mRECT[^;]*;} $block [format "RECT %s %.3f %s %.3f ;" $x0 [expr {$y0 + 0.024}] $x1 [expr {$y1 + 0.024}]]
}

# llr_ready[0] on M5 instead of M4
edit_pin {llr_ready[0]} {regsub {LAYER M4} $block {LAYER M5}}

# Outline one site wider than the die
regexp {SIZE\s+(\S+)\s+BY} $lef_text -> width
regsub {SIZE\s+\S+\s+BY} $lef_text "SIZE [format %.3f [expr {$width + 0.054}]] BY" lef_text
