# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a final database at each corner
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
set platform $::env(FLOW_HOME)/platforms/asap7

# One extraction for every corner
# The platform's rules hold a single model, and OpenRCX takes one process
# corner from each model, so the files of all corners carry the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# One file for the ECO's second round, or one a corner for the hand-off
if {[info exists ::env(SPEF)]} {
  write_spef $::env(SPEF)
} else {
  foreach corner $::env(CORNERS) {
    write_spef $::env(VIEWS)/$::env(LEVEL)_$corner.spef
  }
}
