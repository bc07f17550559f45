# ============================================================================
# check_revision.tcl: revision field of the ID register in a layout
# ============================================================================

# Usage: openroad -no_init -exit scripts/check_revision.tcl with DB_FILE and
# REVISION (the expected field, such as 0x01) set, and optionally CASE_FILE,
# a script sourced after loading to alter the design.
read_db $::env(DB_FILE)
if {[info exists ::env(CASE_FILE)] && $::env(CASE_FILE) ne ""} {
  source $::env(CASE_FILE)
}
set block [ord::get_db_block]
set expected [expr {$::env(REVISION)}]

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "check_revision: $message"
}

# Loads of a tie cell's output
proc tie_loads {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name"
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        return 0
      }
      return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  fail "cell $name has no output"
  return 0
}

# Bits
# Each bit reads exactly one of its two ties.
set value 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [tie_loads "u_ring.g_revision\\\[$bit\\\].u_high"]
  set low  [tie_loads "u_ring.g_revision\\\[$bit\\\].u_low"]
  if {$high > 0 && $low == 0} {
    set value [expr {$value | (1 << $bit)}]
    puts "check_revision: bit $bit reads its tie-high ($high loads)"
  } elseif {$low > 0 && $high == 0} {
    puts "check_revision: bit $bit reads its tie-low ($low loads)"
  } else {
    fail "bit $bit has $high loads on its tie-high and $low on its tie-low"
  }
}
if {$value != $expected} {
  fail [format "revision reads 0x%02X, not 0x%02X" $value $expected]
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL check_revision $failure"
  }
  exit 1
}
puts [format "PASS check_revision revision field reads 0x%02X" $value]
