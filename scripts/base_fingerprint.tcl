# ============================================================================
# base_fingerprint.tcl: section hashes of a final layout
# ============================================================================

# Usage: openroad -no_init -exit scripts/base_fingerprint.tcl with DB_FILE
# and OUT_FILE set. Optional: SOURCE_NOTE (text for the header line),
# ITEMS_DIR (keeps each section's sorted items) and CASE_FILE (a script
# sourced after loading to alter the design).
source flow/lib/filler_cells.tcl
set db_file  $::env(DB_FILE)
set out_file $::env(OUT_FILE)
set started  [clock milliseconds]
read_db $db_file
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set sections {cells fill pins outline}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend sections [$layer getName]
  }
}
foreach section $sections {
  set items($section) {}
}

# Adds one item, opening a section for a layer outside the routing stack
proc add_item {section line} {
  if {![info exists ::items($section)]} {
    lappend ::sections $section
    set ::items($section) {}
  }
  lappend ::items($section) $line
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Boxes of a via by layer, relative to the lower left of its outline
proc via_boxes {via} {
  if {![info exists ::via_cache($via)]} {
    set outline [$via getBBox]
    set x0 [$outline xMin]
    set y0 [$outline yMin]
    set boxes {}
    foreach box [$via getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
        [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]]
    }
    set ::via_cache($via) $boxes
  }
  return $::via_cache($via)
}

# One item per layer for a via placed with its outline's lower left at x y
proc add_via {prefix via x y} {
  set name [$via getName]
  foreach box [via_boxes $via] {
    lassign $box layer x1 y1 x2 y2
    add_item $layer "$prefix $name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
  }
}

# ----------------------------------------------------------------------------
# Cells and fill
# ----------------------------------------------------------------------------

# The flow's fillers and decaps, and the cell that tapcell places as tap
# and endcap
set fill_masters [concat $filler_cells TAPCELL_ASAP7_75t_L]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set line "[$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]"
  if {$master in $fill_masters} {
    lappend items(fill) $line
  } else {
    lappend items(cells) $line
  }
}

foreach shape [$block getFills] {
  lappend items(fill) "metal_fill [[$shape getTechLayer] getName] [box_text [$shape getRect]] [$shape maskNumber]"
}

# ----------------------------------------------------------------------------
# Pins and outline
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set prefix "[$bterm getName] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    foreach box [$bpin getBoxes] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend items(pins) "$prefix via [$via getName] [box_text $box] $status"
      } else {
        lappend items(pins) "$prefix [[$box getTechLayer] getName] [box_text $box] $status"
      }
    }
  }
}

lappend items(outline) "die [box_text [$block getDieArea]]"
lappend items(outline) "core [box_text [$block getCoreArea]]"
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  lappend items(outline) [concat row [$row getName] [[$row getSite] getName] $x $y [$row getOrient] \
    [$row getSiteCount] [$row getSpacing] [$row getDirection]]
}
foreach blockage [$block getBlockages] {
  lappend items(outline) "blockage [box_text [$blockage getBBox]] [$blockage isSoft] [$blockage getMaxDensity]"
}

# ----------------------------------------------------------------------------
# Wires by layer
# ----------------------------------------------------------------------------

# Signal wires
# The Tcl API lacks the shape iterator. The path iterator gives the same
# segments and vias, but it skips patches (RECT in DEF), so a decoder pass
# reads each patch as four offsets from the point before it.
set path_itr   [odb::new_dbWirePathItr]
set path       [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set decoder    [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]

  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      set x1 [expr {$x + [$wire getData $index]}]
      set y1 [expr {$y + [$wire getData [expr {$index + 1}]]}]
      set x2 [expr {$x + [$wire getData [expr {$index + 2}]]}]
      set y2 [expr {$y + [$wire getData [expr {$index + 3}]]}]
      add_item [[$decoder getLayer] getName] "$name patch $x1 $y1 $x2 $y2"
    }
  }

  odb::dbWirePathItr_begin $path_itr $wire
  while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        add_via "$name via" $via [$shape xMin] [$shape yMin]
      } else {
        add_item [[$shape getTechLayer] getName] "$name wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}

# Special wires
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        add_via "$name special_via" $via [$sbox xMin] [$sbox yMin]
      } else {
        add_item [[$sbox getTechLayer] getName] "$name special [$sbox getWireShapeType] [box_text $sbox]"
      }
    }
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_item [[$box getTechLayer] getName] "obstruction [box_text $box]"
}

# ----------------------------------------------------------------------------
# Hashes
# ----------------------------------------------------------------------------

# Each hash is SHA-256 of the section's items in byte order, one a line,
# so LC_ALL=C sort of a kept item file gives the same hash.
if {[info exists ::env(ITEMS_DIR)] && $::env(ITEMS_DIR) ne ""} {
  file mkdir $::env(ITEMS_DIR)
}
set lines {}
foreach section $sections {
  set text [join [lsort $items($section)] "\n"]
  if {$text ne ""} {
    append text "\n"
  }
  set hasher [open "|sha256sum" r+]
  fconfigure $hasher -translation binary
  puts -nonewline $hasher $text
  chan close $hasher write
  set digest [lindex [gets $hasher] 0]
  close $hasher
  if {![regexp {^[0-9a-f]{64}$} $digest]} {
    error "base_fingerprint: no hash for section $section"
  }
  if {[info exists ::env(ITEMS_DIR)] && $::env(ITEMS_DIR) ne ""} {
    set stream [open [file join $::env(ITEMS_DIR) $section.txt] w]
    fconfigure $stream -translation binary
    puts -nonewline $stream $text
    close $stream
  }
  lappend lines [format "%-8s %9d  %s" $section [llength $items($section)] $digest]
  puts [format "base_fingerprint: %-8s %9d items" $section [llength $items($section)]]
}

# Fingerprint
set source "database $db_file"
if {[info exists ::env(SOURCE_NOTE)] && $::env(SOURCE_NOTE) ne ""} {
  set source "$::env(SOURCE_NOTE) database $db_file"
}
set stream [open $out_file.new w]
puts $stream "# Made by scripts/base_fingerprint.tcl from $source with\
  DB_FILE=$db_file OUT_FILE=$out_file openroad -no_init -exit -threads 1 scripts/base_fingerprint.tcl"
puts $stream "# section    items  sha256"
puts $stream [join $lines "\n"]
close $stream
file rename -force $out_file.new $out_file
puts [format "base_fingerprint: %d sections of %s in %.1f s" [llength $sections] $db_file \
  [expr {([clock milliseconds] - $started) / 1000.0}]]
