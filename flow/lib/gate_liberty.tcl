# ============================================================================
# gate_liberty.tcl: Liberty copies that time open clock gates
# ============================================================================

# OpenSTA disables a clock gate's unconditioned CLK to GCLK arc, which is
# the only one with a rising edge, once the condition of a falling arc
# beside it holds. With SE or ENA held at 1 (scan_en in shift) the gate then
# passes no rising edge and its registers go unclocked. The copies drop that
# one condition and leave every other arc as it is.
proc gate_liberty {libs folder} {
  set held {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  file mkdir $folder
  set read {}
  foreach lib $libs {
    if {[file extension $lib] ne ".lib"} {
      lappend read $lib
      continue
    }
    set channel [open $lib r]
    set text [read $channel]
    close $channel
    if {![regexp {cell\s*\(\s*ICG} $text]} {
      lappend read $lib
      continue
    }
    if {![regsub -all $held $text {\1} text]} {
      error "gate_liberty: [file tail $lib] has clock gates without the held-open condition"
    }
    set copy [file join $folder [file tail $lib]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend read $copy
  }
  return $read
}
