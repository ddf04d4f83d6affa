# ----------------------------------------------------------------------------
# flat_timing.tcl : top and four slices timed flat
# ----------------------------------------------------------------------------
# Run in sta, one mode (MODE) and one corner (CORNER) a session. Reads the
# netlists TOP_NETLIST and SLICE_NETLIST and, for final timing, TOP_SPEF and
# SLICE_SPEF. Prints one line a target and exits with status 1 if any target
# is missed. Without parasitics every figure is an estimate, so the run fails.

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/clock_skew.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set report [file join $::env(REPORT) flat_${mode}_[string tolower $corner].txt]
file mkdir [file dirname $report]
file delete $report

# ============================================================================
# Views and netlists
# ============================================================================

set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
foreach vt {LVT RVT SLVT} {
  dict for {group release} $releases {
    read_liberty $library/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
  }
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeregfile_64x64} {
  read_liberty $library/$macro.lib
}

read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design fdp_top

set slices {}
foreach index {0 1 2 3} {
  set slice [get_cells -quiet "g_slice\\\[$index\\\].u_slice"]
  if {[llength $slice] == 1 && [get_property $slice ref_name] eq "fdp_slice"} {
    lappend slices $slice
  }
}
verdict [expr {[llength $slices] == 4}] "four slices linked from the slice netlist" "[llength $slices] found"

# ============================================================================
# Parasitics
# ============================================================================

set extracted [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne "" &&
                     [info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""}]
proc read_parasitics {} {
  global slices
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}

if {$extracted} {
  read_parasitics
}
verdict $extracted "parasitics of both levels read" [expr {$extracted ? "$::env(TOP_SPEF), $::env(SLICE_SPEF) four times" : "none, so every figure is an estimate"}]

# Annotation
# A slice path that the SPEF does not match leaves its nets unannotated, and
# read_spef only warns.
if {$extracted} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set text [sta::redirect_string_end]
  if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated] &&
      [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    verdict [expr {$unannotated == 0 && $partial == 0}] "every driver annotated" \
      "$unannotated unannotated, $partial partially"
  } else {
    verdict 0 "every driver annotated" "report_parasitic_annotation not read"
  }
}

# ============================================================================
# Constraints
# ============================================================================
# The tree is built, so the constraints propagate the clocks. The top's
# constraints derate only the egress buffer's SRAMs, so the slices' other
# SRAMs get the same typical-view derate here as in the slice's constraints.

set ::clock_tree_built 1
read_sdc [file join $script_dir .. constraints fdp_top_$mode.sdc]

# The port loads that the constraints set are timed wrongly until the SPEF is
# read again after them.
if {$extracted} {
  read_parasitics
}
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ============================================================================
# Clock skew across the hierarchy
# ============================================================================

skew_verdicts clk 100 "all"

# ============================================================================
# Slack across the slice boundary and overall
# ============================================================================

set boundary [get_pins -of_objects $slices -filter "name != clk"]

proc worst_path {side through} {
  global report
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $through] > 0} {
    lappend options -through $through
  }
  set ends [find_timing_paths {*}$options]
  if {[llength $ends] == 0} {
    return ""
  }
  # The path ends are freed by the next search, so read them first
  set end [lindex $ends 0]
  set found [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
               [get_full_name [get_property $end endpoint]]]
  sta::redirect_string_begin
  report_checks {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set file [open $report a]
  puts $file $text
  close $file
  return $found
}

foreach side {setup hold} {
  foreach scope {boundary all} {
    set worst [worst_path $side [expr {$scope eq "boundary" ? $boundary : {}}]]
    set target [expr {$scope eq "boundary" ? "$side slack across the slice boundary" : "$side slack of all paths, flat"}]
    if {$worst eq ""} {
      verdict 0 $target "no timed path found"
      continue
    }
    lassign $worst slack from to
    verdict [expr {$slack >= 0}] $target [format "%.1f ps, %s to %s" $slack $from $to]
  }
}

set estimate [expr {$extracted ? "" : " (estimate without parasitics)"}]
puts "[expr {$failures ? "FAIL" : "PASS"}]: flat timing, $mode at $corner$estimate, $failures targets missed"
exit [expr {$failures ? 1 : 0}]
