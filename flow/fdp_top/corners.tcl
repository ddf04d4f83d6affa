# ----------------------------------------------------------------------------
# corners.tcl : top timing views at SS and FF, slices included
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/corners.tcl

# Slices by their own views, one a corner
foreach {scene view} {slow slow fast fast} {
  read_liberty -corner $scene $::env(SLICE_VIEWS)/fdp_slice_$view.lib
}
