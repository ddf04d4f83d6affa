# ----------------------------------------------------------------------------
# eco.tcl : revision a1 hold and slew ECO on a routed level
# ----------------------------------------------------------------------------

# Two rounds, named by ECO_ROUND. The first starts from a0's final database
# and its parasitics, the second from the first round's route and its
# extraction, for the nets whose detailed wires came out longer than their
# global routes.
set round $::env(ECO_ROUND)
read_db $::env(ECO_FROM)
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
set report $::env(BUILD)/reports/eco_$round.txt
file delete $report

# Extracted parasitics
# The flow's extraction uses the rules that sign-off uses, and both corners
# take the same file. Repair reads these wires for the nets it has not
# changed and estimates the rest from their incremental global routes.
foreach scene {slow fast} {
  read_spef -corner $scene $::env(ECO_SPEF)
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

report_figures $report "Before, on the extracted wires"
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

# Cells before the round
# Fillers come out first, since they are replaced after routing. Physical
# cells do not count among the instances.
remove_fillers
set kept_cells [dict create]
set kept_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set kept_cells [$inst getName] [list $master [$inst getPlacementStatus] [$inst getLocation]]
  incr kept_count [expr {![regexp {^(TAPCELL|FILLER|DECAP)} $master]}]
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

# Wire estimates of changed nets
# Only the nets that repair changes take their parasitics from global
# routes, the rest keep the extracted ones. Their detailed routes came out
# longer than the estimates, with slews up to 12% over the repair's target
# (74.7 ps against 66.5 ps in run 48's second round), while a margin of 15%
# on every net took 1,819 cells in that round. The second round therefore
# scales the resistance and capacitance of the layers and of the signal
# wire, by which repair spaces its buffers, by ECO_WIRE_SCALE for the
# changed nets alone.
set wire_scale $::env(ECO_WIRE_SCALE)
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $wire_scale}] -capacitance [expr {$capacitance * $wire_scale}]
  } elseif {[regexp {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $line -> resistance capacitance]} {
    set_wire_rc -signal -resistance [expr {$resistance * $wire_scale}] -capacitance [expr {$capacitance * $wire_scale}]
  }
}
close $file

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
  if {![dict exists $kept_cells $name]} {
    dict set added $name 1
  } elseif {[lindex [dict get $kept_cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set resized $name 1
  }
}

# Legal placement of the changed cells alone
# Every other cell is locked while the legaliser runs and gets its status
# back after it, so that only new and resized cells can move.
dict for {name cell} $kept_cells {
  if {![dict exists $resized $name]} {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name cell} $kept_cells {
  if {![dict exists $resized $name]} {
    [$block findInst $name] setPlacementStatus [lindex $cell 1]
  }
}
check_placement -verbose

set moved 0
dict for {name flag} $resized {
  if {[[$block findInst $name] getLocation] ne [lindex [dict get $kept_cells $name] 2]} {
    incr moved
  }
}

# Wires of the changed nets
# A net that touches a new, resized or moved cell loses its detailed wires
# and is routed again. Every other net keeps its wires.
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
set retry_list $::env(BUILD)/eco_${round}_retry.txt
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
puts $out [format "  %-34s %10d" "instances before the round" $kept_count]
puts $out [format "  %-34s %10d" "cells added" [dict size $added]]
puts $out [format "  %-34s %10d" "cells resized" [dict size $resized]]
puts $out [format "  %-34s %10d" "resized cells moved" $moved]
puts $out [format "  %-34s %10d" "nets rerouted" [dict size $changed_nets]]
close $out

report_figures $report "After repair, on kept wires and new estimates"

# Route
# The changed nets are routed in this session, with every other net's
# wires in place as regular wiring, so that the router checks spacing
# against them. Run 41 routed them in a session of its own, with the kept
# nets as special wiring, and left about 800 corner spacing and end-of-line
# markers between new and kept wires, which that router did not check.
# A pin of an untouched net can lose its access point in a later round
# (DRT-1231, run 43: the scan enable pin of a register beside a new cell),
# which stops the router, and a second route in the same session no longer
# has the kept wires. The pin is written to the round's retry list and the
# stage fails, and make runs the round again from its start.
foreach object $frozen {
  $object setDoNotTouch 0
}
set route [list detailed_route \
  -droute_end_iter      $::env(ECO_ROUTE_ROUNDS) \
  -output_drc           $::env(BUILD)/reports/eco_${round}_drc.rpt \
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
check_antennas -report_file $::env(BUILD)/reports/eco_${round}_antennas.rpt

write_db $::env(ECO_TO)
set out [open $::env(BUILD)/eco_${round}_cells.txt w]
puts $out [join [concat [dict keys $added] [dict keys $resized]] \n]
close $out
