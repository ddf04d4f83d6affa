# ----------------------------------------------------------------------------
# checks.tcl : constraints, macros and supplies of a placed level
# ----------------------------------------------------------------------------
# Reads the database DATABASE and fails on a constraint that matches nothing,
# an unconstrained endpoint or port, an illegal macro and an unconnected supply
# pin. MODE names the constraints (func or shift), one mode a session.

read_db $::env(DATABASE)
source $::env(FLOW_DIR)/libraries.tcl
set block [ord::get_db_block]
set failures {}

# Constraints
set mode $::env(MODE)
regsub {_func\.sdc$} $::env(SDC) _$mode.sdc constraints
tee -variable messages -quiet [list read_sdc $constraints]
foreach line [split $messages "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend failures "$mode: $line"
  }
}

# Unconstrained items. The scan inputs of the flops stay open until the
# chains are stitched, so they are left out here.
tee -variable messages -quiet {check_setup -verbose}
set heading ""
foreach line [split $messages "\n"] {
  if {[string match Warning* $line]} {
    set heading $line
  } elseif {[string trim $line] ne "" && ![string match */SI [string trim $line]]} {
    lappend failures "$mode: $heading [string trim $line]"
  }
}

# Macros: fixed, inside the core and apart from each other
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend placed_macros $inst
  }
}
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  foreach other $placed_macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

# Supplies: every supply pin on its net, and each net a connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid $net: $message"
  }
}

foreach failure [lrange $failures 0 40] {
  puts "FAIL $failure"
}
puts "[expr {[llength $failures] ? "FAIL" : "PASS"}]: $::env(LEVEL) $mode, [llength $failures] problems"
exit [expr {[llength $failures] ? 1 : 0}]
