# ============================================================================
# cut_stack.tcl: seven-layer ASAP7 platform without M8 and M9
# ============================================================================

set kit    [file join $env(FLOW_HOME) platforms asap7]
set target [lindex $argv 0]
file mkdir $target

# Removed layers
# V9 and Pad stand only on M9. Left in the LEF they would follow M7 directly
# and read as a via from M7 to a pad layer, so they go with M9.
set removed {M8 M9 V7 V8 V9 Pad}

proc names_removed {text} {
  foreach layer $::removed {
    if {[regexp "(^|\[^A-Za-z0-9_\])${layer}(\[^A-Za-z0-9_\]|\$)" $text]} {
      return 1
    }
  }
  return 0
}

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Technology LEF
# A LAYER, VIA, VIARULE, SITE or NONDEFAULTRULE statement is dropped as a
# whole when its name or any line of its body names a removed layer.
set lines  [split [read_file [file join $kit lef asap7_tech_1x_201209.lef]] "\n"]
set output {}
set block  {}
set name   {}
foreach line $lines {
  if {$name eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE|SITE|NONDEFAULTRULE)\s+(\S+)} $line -> kind word]} {
      set name  $word
      set block [list $line]
    } else {
      lappend output $line
    }
    continue
  }
  lappend block $line
  if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*\$" $line]} {
    if {![names_removed [join $block "\n"]]} {
      lappend output {*}$block
    }
    set name {}
  }
}
if {$name ne ""} {
  error "unterminated statement $name in the technology LEF"
}
set tech_lef [join $output "\n"]
if {[names_removed $tech_lef]} {
  error "the technology LEF still names a removed layer"
}

# Line ends on M2 and M3
# The design rule manual (section "M1-M3 Design Rules") counts every edge of
# 36 nm or less as a tip: a tip keeps 25 nm from a longer edge, and two tips
# keep 27 nm (both 24 to 36 nm) or 31 nm apart. The kit's end-of-line rule
# counts only edges under 25 nm, and holds them 18 nm from a side, and only
# beside a parallel edge. The rule below replaces it: edges up to 36 nm are
# line ends, 25 nm from any edge and 31 nm from another line end.
foreach {layer within} {M2 0.02 M3 0.0125} {
  set kit_rule " \" SPACING 0.018 ENDOFLINE 0.025 WITHIN $within ENDTOEND 0.031\n PARALLELEDGE 0.025 WITHIN 0.02 ; \" ;"
  set new_rule " \" SPACING 0.025 ENDOFLINE 0.037 WITHIN $within ENDTOEND 0.031 ; \" ;"
  set start [string first "\nLAYER $layer\n" $tech_lef]
  set end   [string first "\nEND $layer\n" $tech_lef $start]
  set body  [string range $tech_lef $start $end]
  if {$start < 0 || $end < 0 || [string first $kit_rule $body] < 0} {
    error "the technology LEF has no end-of-line rule of the kit on $layer"
  }
  set body     [string map [list $kit_rule $new_rule] $body]
  set tech_lef [string replace $tech_lef $start $end $body]
}
write_file [file join $target asap7_tech_7m.lef] $tech_lef

# Tracks and layer RC
foreach file {openRoad/make_tracks.tcl setRC.tcl} {
  set kept {}
  foreach line [split [read_file [file join $kit $file]] "\n"] {
    if {![names_removed $line]} {
      lappend kept $line
    }
  }
  write_file [file join $target [file tail $file]] [join $kept "\n"]
}

# KLayout technology
# Layer map entries and connections of the removed layers are dropped, and
# the LEF path points at the cut technology LEF.
set lyt [read_file [file join $kit KLayout asap7.lyt]]
set kept {}
foreach line [split $lyt "\n"] {
  if {[regexp {<connection>|<symbols>} $line] && [names_removed $line]} {
    continue
  }
  if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>.*)$} $line -> head entries tail] && $entries ne ""} {
    set entries_kept {}
    foreach entry [split $entries ";"] {
      if {![names_removed [lindex [split $entry ":"] 0]]} {
        lappend entries_kept $entry
      }
    }
    set line "$head[join $entries_kept ";"]$tail"
  }
  regsub {<base-path>[^<]*</base-path>} $line "<base-path>[file join $kit KLayout]</base-path>" line
  regsub {<lef-files>[^<]*</lef-files>} $line "<lef-files>[file normalize [file join $target asap7_tech_7m.lef]]</lef-files>" line
  lappend kept $line
}
write_file [file join $target asap7.lyt] [join $kept "\n"]

puts "cut_stack: [llength $removed] layers removed, platform in $target"
