# ----------------------------------------------------------------------------
# grt.tcl : top repair on placement and global route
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

set report $::env(BUILD)/reports/grt.txt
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
source $::env(FLOW_DIR)/fdp_top/route_layers.tcl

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

# Overflow
# The router keeps no routes to estimate from while overflow remains
# (EST-0005, run 37), so such a route is saved under its own name for
# reading and the stage fails before any repair on it.
if {[catch {estimate_parasitics -global_routing} message]} {
  write_db $::env(BUILD)/global_route_overflow.odb
  utl::error FDP 10 "global route left overflow, see reports/congestion_route.rpt: $message"
}

write_db $::env(BUILD)/grt.odb
