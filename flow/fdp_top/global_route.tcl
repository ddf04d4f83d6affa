# ----------------------------------------------------------------------------
# global_route.tcl : top repair on global routes and antennas
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/grt.odb
source $::env(FLOW_DIR)/fdp_top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Wire estimate of changed nets
# The nets that repair makes here are short, and the router put them on M2
# and M3, the layers of the platform's signal estimate: after two rounds
# with the estimate of M4 to M7 that placement uses, a new 121 um net ran
# 119 um on M3 and reached 172.1 ps (run 51).
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */ICGx*]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

source $::env(FLOW_DIR)/fdp_top/route_layers.tcl

set report $::env(BUILD)/reports/global_route.txt
file delete $report

# Figures on the current parasitics
proc write_figures {report title} {
  set out [open $report a]
  puts $out "\n$title"
  puts $out [format "  %-34s %10.1f ps" "worst setup slack" [sta::worst_slack -max]]
  puts $out [format "  %-34s %10.1f ps" "worst hold slack" [sta::worst_slack -min]]
  puts $out [format "  %-34s %10d" "setup endpoints failing" [sta::endpoint_violation_count max]]
  puts $out [format "  %-34s %10d" "hold endpoints failing" [sta::endpoint_violation_count min]]
  puts $out [format "  %-34s %10d" "pins over the transition limit" [sta::max_slew_violation_count]]
  close $out
}

proc report_route_figures {report title} {
  estimate_parasitics -global_routing
  write_figures $report $title
}

# Repair on the global routes
# Repair reads the routes' parasitics from a SPEF written from them and
# estimates the nets that it changes from placement. With the routes
# themselves as the source, every change routed the changed nets again
# over the whole grid, about two seconds a change at the top, and the first
# slew pass of run 49 took about 130 minutes. The router records the
# changes from -start_incremental on and routes them all at once after the
# detailed placement. A second round repeats the repair on the routes of
# the first round's changes, whose placement estimates are short.
proc repair_on_routes {round} {
  global report
  set spef $::env(BUILD)/global_route_$round
  estimate_parasitics -global_routing -spef_file $spef.spef
  estimate_parasitics -placement
  foreach scene {slow fast} {
    read_spef -corner $scene ${spef}_$scene.spef
  }
  write_figures $report "Round $round, on the SPEF of the routes"
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 10 -verbose
  repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
  set_dont_use [get_lib_cells */HB*]

  # Slew on the timing repair's changes
  # The setup repair's buffers and resized drivers left 1,610 data pins
  # over 90 ps with no slew pass after them (run 44).
  repair_design -slew_margin 25 -cap_margin 10 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_$round.rpt
  file delete ${spef}_slow.spef ${spef}_fast.spef
  report_route_figures $report "After repair round $round, on global route parasitics"
}

# Planned cells and wires
# The router put up to 91 um of a 97 um hop on M2 and M3, because M4 and M6
# cannot carry every corridor wire, and 1,209 repeater inputs of such hops
# were over 90 ps on the routes, up to 175.2 ps (run 51). Repair on the
# routes may therefore size the planned cells and buffer the wires between
# them, which the stages before routing keep as the plan placed them.
set block [ord::get_db_block]
set released 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    incr released
  }
}
utl::report "bus plan: $released planned cells and wires released to repair"

report_route_figures $report "Before repair, on global route parasitics"
repair_on_routes first
repair_on_routes second

# Antennas
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so the check stands in for repair.
check_antennas -report_file $::env(BUILD)/reports/global_route_antennas.rpt

write_db $::env(BUILD)/global_route.odb

# Reports on global route parasitics
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
