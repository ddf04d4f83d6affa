# ----------------------------------------------------------------------------
# eco.tcl : revision a1 hold and slew ECO on a routed level
# ----------------------------------------------------------------------------

read_db $::env(BASE)/final.odb
set level $::env(LEVEL)
if {[file exists $::env(FLOW_DIR)/$level/corners.tcl]} {
  source $::env(FLOW_DIR)/$level/corners.tcl
} else {
  source $::env(FLOW_DIR)/corners.tcl
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[file exists $::env(FLOW_DIR)/$level/wire_rc.tcl]} {
  source $::env(FLOW_DIR)/$level/wire_rc.tcl
}
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.16

set block [ord::get_db_block]
set report $::env(BUILD)/reports/eco.txt
file delete $report

# a0 parasitics
# The flow's extraction uses the rules that sign-off uses, and both corners
# take the same file. Repair reads these wires for the nets it has not
# changed and estimates the rest from their incremental global routes.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(BASE)/final.spef
}

proc report_figures {report title} {
  set out [open $report a]
  puts $out "\n$title"
  close $out
  tee -file $report -append {report_worst_slack -max -digits 1}
  tee -file $report -append {report_worst_slack -min -digits 1}
  set out [open $report a]
  puts $out [format "  %-34s %10d" "setup endpoints failing" [sta::endpoint_violation_count max]]
  puts $out [format "  %-34s %10d" "hold endpoints failing" [sta::endpoint_violation_count min]]
  puts $out [format "  %-34s %10d" "pins over the transition limit" [sta::max_slew_violation_count]]
  puts $out [format "  %-34s %10d" "pins over the capacitance limit" [sta::max_capacitance_violation_count]]
  close $out
}

report_figures $report "Before, on the a0 wires"
tee -file $report -append {report_check_types -max_slew -violators -digits 1}

# Frozen cells and nets
# Clock nets and the buffers and inverters that drive them form the tree,
# which stays as a0 built it. Registers and clock gates are dont_use and the
# legaliser below moves only changed cells, so they keep their sizes and
# places without a mark, which would stop buffering in front of their pins
# (RSZ-3006). The marks are taken off again before the database is written.
set frozen {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend frozen $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![[$inst getMaster] isSequential]} {
        lappend frozen $inst
      }
    }
  }
}
set frozen [lsort -unique $frozen]
foreach object $frozen {
  $object setDoNotTouch 1
}

# a0 cells
# Fillers come out first, since they are replaced after routing. Physical
# cells do not count among the instances.
remove_fillers
set a0_cells [dict create]
set a0_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set a0_cells [$inst getName] [list $master [$inst getPlacementStatus] [$inst getLocation]]
  incr a0_count [expr {![regexp {^(TAPCELL|FILLER|DECAP)} $master]}]
}

# Repair
# Global routing follows each change incrementally, so that repair times
# new nets on their own routes. Slew comes first, 5% inside the limit,
# which the drive step after routing keeps as its band (slew_drive.tcl),
# since a margin of 10% doubled the buffers and took the slice past its 2%
# (run 40). Setup follows by sizing and pin swaps with 15 ps of margin,
# because the routes of run 41 cost a0's worst path 30 ps. Hold comes last,
# with the HB delay cells, which repair_design would otherwise take as wire
# buffers.
global_route -start_incremental

repair_design -slew_margin 5 -cap_margin 0
repair_timing -setup -setup_margin 15 -skip_gate_cloning -skip_buffer_removal -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2 -verbose
set_dont_use [get_lib_cells */HB*]

# Changed cells
set added [dict create]
set resized [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $a0_cells $name]} {
    dict set added $name 1
  } elseif {[lindex [dict get $a0_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set resized $name 1
  }
}

# Legal placement of the changed cells alone
# Every other cell is locked while the legaliser runs and gets its a0 status
# back after it, so that only new and resized cells can move.
dict for {name cell} $a0_cells {
  if {![dict exists $resized $name]} {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name cell} $a0_cells {
  if {![dict exists $resized $name]} {
    [$block findInst $name] setPlacementStatus [lindex $cell 1]
  }
}
check_placement -verbose

set moved 0
dict for {name flag} $resized {
  if {[[$block findInst $name] getLocation] ne [lindex [dict get $a0_cells $name] 2]} {
    incr moved
  }
}

# Wires of the changed nets
# A net that touches a new, resized or moved cell loses its detailed wires
# and is routed again. Every other net keeps its a0 wires.
set changed_nets {}
foreach name [concat [dict keys $added] [dict keys $resized]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed_nets [$net getName] $net
    }
  }
}
# Pins that lost their access point in an earlier try of this stage
# (DRT-1231) lose their nets' wires too, so that the router finds their
# access again. A route that stops on such a pin adds it to the list.
set retry_list $::env(BUILD)/eco_route_retry.txt
set retry_pins {}
if {[file exists $retry_list]} {
  set file [open $retry_list]
  set retry_pins [split [string trim [read $file]] \n]
  close $file
}
foreach pin_name $retry_pins {
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  dict set changed_nets [$net getName] $net
}

dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

set out [open $report a]
puts $out "\nChanges"
puts $out [format "  %-34s %10d" "a0 instances" $a0_count]
puts $out [format "  %-34s %10d" "cells added" [dict size $added]]
puts $out [format "  %-34s %10d" "cells resized" [dict size $resized]]
puts $out [format "  %-34s %10d" "resized cells moved" $moved]
puts $out [format "  %-34s %10d" "nets rerouted" [dict size $changed_nets]]
close $out

report_figures $report "After repair, on a0 wires and new estimates"

# Route
# The changed nets are routed in this session, with every other net's a0
# wires in place as regular wiring, so that the router checks spacing
# against them. Run 41 routed them in a session of its own, with the kept
# nets as special wiring, and left about 800 corner spacing and end-of-line
# markers between new and kept wires, which that router did not check.
# A pin of an untouched net can lose its access point in a later round
# (DRT-1231, run 43: the scan enable pin of a register beside a new cell),
# which stops the router, and a second route in the same session no longer
# has the a0 wires. The pin is written to the retry list and the stage
# fails, and make runs it again from a0.
foreach object $frozen {
  $object setDoNotTouch 0
}
set route [list detailed_route \
  -droute_end_iter      $::env(ECO_ROUTE_ROUNDS) \
  -output_drc           $::env(BUILD)/reports/eco_drc.rpt \
  -verbose              1]
if {[catch {tee -variable route_log $route} message]} {
  if {[regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    set file [open $retry_list a]
    puts $file $pin_name
    close $file
    utl::error FDP 31 "ECO route stopped at $pin_name, which joins the retry list"
  }
  utl::error FDP 30 "ECO route stopped: $message"
}
unset route_log
set out [open $report a]
puts $out [format "  %-34s %10d" "nets freed for pin access" [llength $retry_pins]]
close $out
check_antennas -report_file $::env(BUILD)/reports/eco_antennas.rpt

write_db $::env(BUILD)/route.odb
set out [open $::env(BUILD)/eco_cells.txt w]
puts $out [join [concat [dict keys $added] [dict keys $resized]] \n]
close $out
