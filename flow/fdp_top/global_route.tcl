# ----------------------------------------------------------------------------
# global_route.tcl : top repair, global route and antennas
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/cts.odb
source $::env(FLOW_DIR)/fdp_top/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/fdp_top/wire_rc.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */ICGx*]
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set report $::env(BUILD)/reports/global_route.txt
file delete $report

# Repair
# Slew and capacitance of the nets that the clock tree stage's repair
# loaded, then hold again, on placement parasitics, so that the route is
# made once.
# Slew 20% below the limit before and after hold repair, as in the slice,
# so that hold buffers on long wires are sized too. Hold takes 10 ps, since
# 20 ps added 4,484 hold buffers among the corridor's bus wires (run 24). The
# HB delay cells serve hold repair alone, as in the slice.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 10
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*]
repair_design -slew_margin 20 -cap_margin 10
detailed_placement
check_placement -verbose
global_connect

# Clock wires at the normal spacing
# With the root nets' double spacing kept, the router gave up the rule on
# one clock net after ten rounds (GRT-0273) and started its rounds again, a
# second time on an APB clock net, and had not finished after 21 rounds
# (run 26). The rule is taken off every net before routing, as in the slice.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Route
# A sixth of every layer is held back for the detailed router, as in the
# slice. Overflow that remains after ten rounds is written to the report,
# which is read before detailed routing.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.16

# Corridor layers
# The bus plan runs the corridors' wires on M4 and M6 and their drops on M5
# and M7 (Whiting-FDP Specification, section 8.10). The router has no layer
# range for a net of its own, so M2 is kept for the repeaters' pin access in
# the corridors over the slices, where it offers a bus wire little room.
# Every wire of a side's corridor passes its edge of the centre region, and
# there the horizontal layers overflowed beside the core strap pair at x
# 477.2 um (132 of 155 overflows, run 39a). M2 keeps its full capacity over
# the 12 um of each corridor next to the edge, where a bus wire on it is
# short.
source $::env(FLOW_DIR)/fdp_top/plan.tcl
set west_edge [expr {$slice_x1 + $slice_width}]
set east_edge $slice_x2
set north_low [expr {$slice_y + $slice_height + $slice_halo}]
set south_high [expr {$slice_y - $slice_halo}]
set edge_strip 12.0
foreach region [list \
  [list $core_left $north_low [expr {$west_edge - $edge_strip}] $core_top] \
  [list [expr {$east_edge + $edge_strip}] $north_low $core_right $core_top] \
  [list $core_left $core_bottom [expr {$west_edge - $edge_strip}] $south_high] \
  [list [expr {$east_edge + $edge_strip}] $core_bottom $core_right $south_high] \
] {
  set_global_routing_region_adjustment $region -layer M2 -adjustment 0.6
}

# Pin access first, so that the guides start at the pins' access points
pin_access

# The router favours the lower layers, which left M7 at 0.9% of its
# capacity while placement sized the corridor repeaters for M4 to M7. With
# the resistance of each layer in its cost for the worst 30% of the nets,
# setup on global route parasitics went from -437.8 to -280.8 ps and hold
# from -100.1 to -45.9 ps (run 26).
# With the edge strips, ten rounds of the router left two gcells north of
# the western banks one track over (run 39c), so the top takes 30 rounds.
tee -file $report -append [list global_route -allow_congestion -congestion_iterations 30 \
  -resistance_aware -critical_nets_percentage 30 \
  -congestion_report_file $::env(BUILD)/reports/congestion_route.rpt -verbose]

# Repair on the global routes
# The router keeps no routes to estimate from while overflow remains
# (EST-0005, run 37), so such a route is saved under its own name for
# reading and the stage stops before the detailed route. Otherwise slew,
# setup and hold are repaired once more on the global routes, with the
# slice's margins.
# Each repair runs outside the router's incremental mode, which routed
# every changed net again at once and kept the first slew pass over the
# top's 110,639 nets going for over 20 minutes without an end (run 39e).
# Changed nets keep placement estimates until the detailed placement after
# the repair, whose changes alone are then routed again.
if {[catch {estimate_parasitics -global_routing} message]} {
  write_db $::env(BUILD)/global_route_overflow.odb
  utl::error FDP 10 "global route left overflow, see reports/congestion_route.rpt: $message"
}
repair_design -slew_margin 25 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
set_dont_use [get_lib_cells */HB*]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_repair.rpt

# Slew on the routes of the timing repair
# The setup repair's buffers and resized drivers are routed again after it,
# and 1,610 data pins were over 90 ps on those routes with no slew pass
# after them (run 44). Slew and capacitance are repaired once more, and only
# their changes are routed.
estimate_parasitics -global_routing
repair_design -slew_margin 25 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(BUILD)/reports/congestion_slew.rpt

# Antennas
# The kit's technology LEF has no antenna rules and its libraries no diode,
# so the check stands in for repair.
check_antennas -report_file $::env(BUILD)/reports/global_route_antennas.rpt

write_db $::env(BUILD)/global_route.odb

# Reports on global route parasitics
estimate_parasitics -global_routing
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
