# ============================================================================
# views_model_bad.tcl: one output's clock to output 40 ps too fast
# ============================================================================

set start [string first {pin("llr_data[5]")} $lib_text]
set end   [string first {pin(} $lib_text [expr {$start + 1}]]
set block [string range $lib_text $start [expr {$end - 1}]]
set edited {}
foreach line [split $block "\n"] {
  if {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail] && [regexp {cell_(rise|fall)} $previous]} {
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] - 40.0}]}] ,]
    set line "$head$numbers$tail"
  }
  if {![regexp {^\s*index_1} $line]} {
    set previous $line
  }
  lappend edited $line
}
set lib_text [string replace $lib_text $start [expr {$end - 1}] [join $edited "\n"]]
