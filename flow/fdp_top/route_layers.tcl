# ----------------------------------------------------------------------------
# route_layers.tcl : top global routing capacity by layer and region
# ----------------------------------------------------------------------------
# The route and every incremental route after repair use the same capacity.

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
