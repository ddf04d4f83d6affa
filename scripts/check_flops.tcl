# ----------------------------------------------------------------------------
# check_flops.tcl : registers and macros unmoved by an ECO
# ----------------------------------------------------------------------------
# DATABASE is the ECO's final database and START the one it began from.
# Registers, latches and clock gates are found by their kit cell names,
# since the second database is read without Liberty.

read_db $::env(DATABASE)
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START)
set failures 0

proc verdict {passed target found} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-52s %s" [expr {$passed ? "pass" : "FAIL"}] $target $found]
}

proc frozen_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} {
      dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $cells
}

set before [frozen_cells [[$start_db getChip] getBlock]]
set after  [frozen_cells [ord::get_db_block]]

# Registers and macros
set changed {}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    lappend changed "$name removed"
  } elseif {[dict get $after $name] ne $place} {
    lappend changed "$name was {$place}, is {[dict get $after $name]}"
  }
}
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend changed "$name added"
  }
}

verdict [expr {[dict size $before] > 0}] "the start database holds registers" "[dict size $before] registers, clock gates and macros"
verdict [expr {[llength $changed] == 0}] "no register, clock gate or macro moved" \
  "[llength $changed] changed[expr {[llength $changed] ? ": [lrange $changed 0 2]" : ""}]"

if {$failures} {
  puts "FAIL: $failures of the ECO's placement rules missed"
  exit 1
}
puts "PASS: registers, clock gates and macros where the start placed them"
