# ----------------------------------------------------------------------------
# views.tcl : abstract and timing view of the slice
# ----------------------------------------------------------------------------
# One corner a session, given by CORNER (SS, TT or FF), since with several
# loaded every view gets the slow corner's clock-to-output. The constraints
# are read without their boundary drivers, which write_timing_model would
# otherwise count into every arc.

# VIEWS_FROM names the database: final, with its clock tree and extracted
# parasitics, or global, placed with an ideal clock.
read_db $::env(BUILD)/$::env(VIEWS_FROM).odb
source $::env(FLOW_DIR)/libraries.tcl
set ::fdp_timing_views 1
if {$::env(VIEWS_FROM) eq "final"} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(BUILD)/final.spef
} else {
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
  estimate_parasitics -placement
}

# Abstract, with every layer that the slice uses closed over its area
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD)/fdp_slice.lef
}

# Timing view
set view [dict get {SS slow TT typ FF fast} $corner]
write_timing_model -library_name fdp_slice_$view -cell_name fdp_slice $::env(BUILD)/fdp_slice_$view.lib
