# ============================================================================
# synth.tcl: Yosys synthesis, hierarchical mapping then flattening
# ============================================================================

yosys -import
source $::env(BLOCK_DIR)/setup.tcl
source $::env(FLOW_DIR)/lib/platform.tcl
set out_dir $::env(OUT_DIR)

# Cell views
set slow_lvt {}
foreach lib [cell_libs SS] {
  if {[string match *_LVT_* $lib]} {
    lappend slow_lvt $lib
  }
}
foreach lib [concat $slow_lvt $macro_libs] {
  read_liberty -lib $lib
}

# RTL
read_slang --keep-hierarchy --no-implicit-memories --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Clock gates
# Each clk_gate instance becomes one kit ICG, its test enable on SE.
set map [open $out_dir/clk_gate_map.v w]
puts $map "module clk_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $map "  $icg_cell u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $map "endmodule"
close $map
chtype -set clk_gate {t:clk_gate$*}
techmap -map $out_dir/clk_gate_map.v t:clk_gate
hierarchy -top $design

# Macros
# An SRAM whose outputs are unread would be swept away; the floorplan
# needs all of them, so they are kept.
setattr -set keep 1 {t:fakeram7_*}

# Sample-buffer write data
# smp_split holds one copy of the head word per buffer pair, and the copies
# have equal inputs. Keep on the wire does not stop opt_merge from folding
# the four registers into one, so the keep goes on the register cells.
set copies {smp_split*/w:pair_data %ci1:+[Q] smp_split*/t:$dff %i}
select -assert-count 4 {*}$copies
setattr -set keep 1 {*}$copies

# Generic synthesis per unit
# The units stay separate modules until mapping is done, so logic of the
# two lanes is never shared.
synth -top $design -run begin:fine
opt -full
techmap
opt -fast

# Flops and gates
set lib_args {}
foreach lib $slow_lvt {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Registers take the names of the signals they hold, so that constraints
# and the scan script find them (a synchronizer's u_sync.stage1_q_reg).
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay against 1,000 ps, which leaves the rest of the period
# to wires, clock skew and the scan flops that replace these flops.
abc -D 1000 {*}$lib_args {*}$dont_use_args
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Cells per unit
# Every instance has its own module here, named after its path, so a
# unit's count is the sum of the modules under its instance.
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
set stat_text [tee -q -o $out_dir/synth_stat.txt -s result.string stat {*}$stat_args]
set units {}
foreach line [split $stat_text "\n"] {
  if {[regexp {^=== design hierarchy ===} $line]} {
    break
  } elseif {[regexp {Chip area for module '[^']*': ([\d.]+)} $line -> area] && [info exists unit]} {
    dict set units $unit area [expr {[dict get $units $unit area] + $area}]
  } elseif {[regexp {^=== (\S+) ===} $line -> module]} {
    set path [lindex [split $module \$] 1]
    set unit [expr {$path eq "" ? "(top)" : [lindex [split $path .] 1]}]
    if {![dict exists $units $unit]} {
      dict set units $unit [dict create module - cells 0 flops 0 gates 0 macros 0 area 0.0]
    }
    if {[llength [split $path .]] <= 2} {
      dict set units $unit module [lindex [split $module \$] 0]
    }
  } elseif {[regexp {^\s+(\d+)\s+(\S+)\s+(\S+)$} $line -> count area cell] && [info exists unit]} {
    if {$cell eq "cells"} {
      dict set units $unit cells [expr {[dict get $units $unit cells] + $count}]
    } elseif {[string match fakeram* $cell]} {
      dict set units $unit macros [expr {[dict get $units $unit macros] + $count}]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      dict set units $unit flops [expr {[dict get $units $unit flops] + $count}]
    } elseif {[string match ICG* $cell]} {
      dict set units $unit gates [expr {[dict get $units $unit gates] + $count}]
    }
  }
}
set report [open $out_dir/synth_cells.txt w]
puts $report [format "%-14s %-12s %8s %7s %6s %6s %10s" unit module cells flops icgs macros area_um2]
set total_cells 0
set total_area  0.0
foreach unit [lsort [dict keys $units]] {
  dict with units $unit {
    puts $report [format "%-14s %-12s %8d %7d %6d %6d %10.1f" $unit $module $cells $flops $gates $macros $area]
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
  }
}
puts $report [format "%-14s %-12s %8d %7s %6s %6s %10.1f" total "" $total_cells "" "" "" $total_area]
close $report

# Flat netlist
# Only unused wires are removed after flattening, never merged cells.
flatten
opt_clean -purge
splitnets

# Revision cells
# The ID's revision field reads eight tie-low cells, each beside an unused
# tie-high cell for a metal-only change. None may be merged or removed.
select -assert-count 8 t:TIEHIx1_ASAP7_75t_L n:*g_revision*u_high %i
select -assert-count 8 t:TIELOx1_ASAP7_75t_L n:*g_revision*u_low %i

# Array shapes
# This synthesis reads each unpacked array as one flat vector, so a
# register of thread_merge [6] of 36 bits is named thread_merge[178]. The
# RTL comparison reads the arrays as memories and names the same register
# by element and bit, thread_merge[1][34]. A second reading with memories,
# in a design of its own, gives each array's element width and count. It
# runs after synthesis, so that it can't change the names and order that
# synthesis works with.
design -push
foreach lib [concat $slow_lvt $macro_libs] {
  read_liberty -lib $lib
}
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -top $design
yosys proc
memory_collect
set array_shapes {}
set memory {}
foreach line [split [tee -q -s result.string dump {t:$mem_v2}] "\n"] {
  if {[regexp {^\s*parameter \\(MEMID|WIDTH|SIZE|OFFSET) (\S+)$} $line -> key value]} {
    dict set memory $key $value
  } elseif {[regexp {^\s*end$} $line] && [dict exists $memory MEMID]} {
    set name [string trimleft [string map {\" ""} [dict get $memory MEMID]] \\]
    dict set array_shapes $name [list [dict get $memory WIDTH] [dict get $memory SIZE] [dict get $memory OFFSET]]
    set memory {}
  }
}
design -pop
puts "synth: [dict size $array_shapes] unpacked arrays read as memories"

# Element-and-bit names
# Element 0 of a flat array holds its top bits, so flat bit k of an array
# of SIZE elements of WIDTH bits is bit k % WIDTH of element
# SIZE - 1 - k / WIDTH (plus the array's first index).
set renamed 0
set cells [split [string trim [tee -q -s result.string select -list "$design/c:*_reg"]] "\n"]
yosys cd $design
foreach cell $cells {
  set cell [string range [string trim $cell] [string length $design/] end]
  if {![regexp {^(.*)\[(\d+)\]_reg$} $cell -> array bit] || ![dict exists $array_shapes $array]} {
    continue
  }
  lassign [dict get $array_shapes $array] width size offset
  set element [expr {$size - 1 - $bit / $width + $offset}]
  tee -q rename $cell "$array\[$element\]\[[expr {$bit % $width}]\]_reg"
  incr renamed
}
yosys cd
puts "synth: $renamed array registers named by element and bit"
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
