# ----------------------------------------------------------------------------
# timing_report.tcl : hand-off timing of one mode and corner
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
set mode $::env(MODE)
set spef $::env(SPEF)

# Final netlist
read_verilog $::env(NETLIST)
link_design $level

# Parasitics and constraints
# The port budgets count from the registers' mean clock arrival on the
# extracted wires, and the loads that the constraints set are timed wrongly
# until the SPEF is read again after them.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Constraints as applied, with the revision's figures and the reference
# registers of this session's corner
if {[info exists ::env(SDC_OUT)]} {
  write_sdc -no_timestamp $::env(SDC_OUT)
}

# Reports
proc captured {command} {
  sta::redirect_string_begin
  uplevel #0 $command
  return [sta::redirect_string_end]
}

proc figure {pattern text} {
  if {![regexp $pattern $text -> value]} {
    error "no figure matching '$pattern' in: $text"
  }
  return $value
}

set annotation  [captured {report_parasitic_annotation -report_unannotated}]
set setup_slack [captured {report_worst_slack -max -digits 1}]
set setup_tns   [captured {report_tns -max -digits 1}]
set hold_slack  [captured {report_worst_slack -min -digits 1}]
set hold_tns    [captured {report_tns -min -digits 1}]

set summary {}
lappend summary [list "netlist" $::env(NETLIST)]
lappend summary [list "parasitics" $spef]
lappend summary [list "drivers without parasitics" [figure {Found (\d+) unannotated drivers} $annotation]]
lappend summary [list "worst setup slack" "[figure {worst slack max (\S+)} $setup_slack] ps"]
lappend summary [list "setup TNS" "[figure {tns max (\S+)} $setup_tns] ps"]
lappend summary [list "setup endpoints failing" [sta::endpoint_violation_count max]]
lappend summary [list "worst hold slack" "[figure {worst slack min (\S+)} $hold_slack] ps"]
lappend summary [list "hold TNS" "[figure {tns min (\S+)} $hold_tns] ps"]
lappend summary [list "hold endpoints failing" [sta::endpoint_violation_count min]]
lappend summary [list "pins over the transition limit" [sta::max_slew_violation_count]]
lappend summary [list "pins over the capacitance limit" [sta::max_capacitance_violation_count]]

# report_clock_skew stops with an error when given -clocks, so each clock's
# figure is read from the report of all clocks.
set skews {}
foreach side {setup hold} {
  set text [captured "report_clock_skew -$side -digits 1"]
  append skews $text
  set found 0
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> name
    if {[regexp "^ *(\\S+) $side skew" $line -> value]} {
      lappend summary [list "$name $side skew" "$value ps"]
      incr found
    }
  }
  if {!$found} {
    error "no $side skew in: $text"
  }
}

# Arrival spread over each clock's flops, as the own skew check measures it
source [file join [file dirname [info script]] clock_skew.tcl]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  lassign [flop_arrivals $name] count unread minimum min_pin maximum max_pin
  if {$count > 0} {
    lappend summary [list "$name arrival spread at flops" [format "%.1f ps over %d flops, %d unread" [expr {$maximum - $minimum}] $count $unread]]
  }
}

set report [open $::env(REPORT) w]
puts $report "$level $::env(FDP_REV), $mode at $corner"
foreach line $summary {
  puts $report [format "  %-34s %s" {*}$line]
}
puts $report "\n$annotation\n$skews"
close $report

tee -file $::env(REPORT) -append {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $::env(REPORT) -append {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $::env(REPORT) -append {report_check_types -max_slew -max_capacitance -violators -digits 1}
