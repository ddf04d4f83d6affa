# ----------------------------------------------------------------------------
# level_skew.tcl : core clock skew inside one level
# ----------------------------------------------------------------------------
# Run in openroad on the database DATABASE of the level LEVEL, at the corner
# CORNER, with the level's extracted parasitics from SPEF. Prints one line a
# target and exits with status 1 if any target is missed. Without SPEF the
# parasitics are estimated from placement, and the run fails.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_skew.tcl

read_db $::env(DATABASE)
source $::env(FLOW_DIR)/libraries.tcl

set extracted [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne ""}]
if {$extracted} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
verdict $extracted "extracted parasitics read" [expr {$extracted ? $::env(SPEF) : "none, estimated from placement"}]

set ::clock_tree_built 1
read_sdc $::env(SDC)

# The port loads that the constraints set are timed wrongly until the SPEF is
# read again after them.
if {$extracted} {
  read_spef $::env(SPEF)
}

# Hardened blocks inside the level
if {[info exists ::env(BLOCKS)]} {
  set hardened_blocks $::env(BLOCKS)
}

skew_verdicts clk 100 "$level"

set estimate [expr {$extracted ? "" : " (estimate without extraction)"}]
puts "[expr {$failures ? "FAIL" : "PASS"}]: $level clock skew at $corner$estimate, $failures targets missed"
exit [expr {$failures ? 1 : 0}]
