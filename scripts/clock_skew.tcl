# ----------------------------------------------------------------------------
# clock_skew.tcl : clock arrivals and skew for the timing checks
# ----------------------------------------------------------------------------
# Procedures for flat_timing.tcl and level_skew.tcl. Times are in ps.

set failures 0

proc verdict {passed target found} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-56s %s" [expr {$passed ? "pass" : "FAIL"}] $target $found]
}

# Arrival of the rising clock edge at every flop clock pin of a clock, midway
# between its early and late arrival, so that the OCV derates do not count as
# skew. Clock pins of SRAMs and hardened blocks are left out and returned
# apart.
# Returns {count unread minimum min_pin maximum max_pin macro_minimum
# macro_maximum}.
proc flop_arrivals {clock} {
  set count 0
  set unread 0
  set minimum 1e30
  set maximum -1e30
  set min_pin ""
  set max_pin ""
  set macro_minimum 1e30
  set macro_maximum -1e30
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      incr unread
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set macro_minimum [expr {min($macro_minimum, $arrival)}]
      set macro_maximum [expr {max($macro_maximum, $arrival)}]
      continue
    }
    incr count
    if {$arrival < $minimum} {
      set minimum $arrival
      set min_pin [get_full_name $pin]
    }
    if {$arrival > $maximum} {
      set maximum $arrival
      set max_pin [get_full_name $pin]
    }
  }
  return [list $count $unread $minimum $min_pin $maximum $max_pin $macro_minimum $macro_maximum]
}

# Worst skew between launch and capture on the most critical paths between
# registers of a clock (flops and SRAMs), from the arrivals at their clock
# pins as above. Clock gate enables are left out, since a gate is clocked
# early by design.
# Returns {paths skew launch capture}.
proc path_skew {clock side count} {
  set registers [all_registers -clock [get_clocks $clock] -edge_triggered]
  set ends [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] \
              -group_path_count $count -endpoint_path_count 1 \
              -from [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] \
              -to [all_registers -clock [get_clocks $clock] -data_pins -edge_triggered]]

  # The path ends are freed by the next search, so read them first
  set pairs {}
  foreach end $ends {
    lappend pairs [list [get_cells -of_objects [get_property $end startpoint]] [get_cells -of_objects [get_property $end endpoint]]]
  }

  set worst -1.0
  set launch ""
  set capture ""
  foreach pair $pairs {
    set arrivals {}
    foreach cell $pair {
      set pin [get_pins -of_objects $cell -filter "is_register_clock"]
      lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    }
    set skew [expr {abs([lindex $arrivals 1] - [lindex $arrivals 0])}]
    if {$skew > $worst} {
      set worst $skew
      set launch [get_full_name [lindex $pair 0]]
      set capture [get_full_name [lindex $pair 1]]
    }
  }
  return [list [llength $pairs] $worst $launch $capture]
}

# Skew lines of one clock
proc skew_verdicts {clock limit scope} {
  lassign [flop_arrivals $clock] count unread minimum min_pin maximum max_pin macro_minimum macro_maximum
  set spread [expr {$maximum - $minimum}]
  verdict [expr {$count > 0 && $unread == 0 && $spread <= $limit}] "$clock arrival spread at $scope flops, at most $limit ps" \
    [expr {$count > 0 ? [format "%.1f ps over %d flops (%d unread), %.1f (%s) to %.1f (%s)" \
                           $spread $count $unread $minimum $min_pin $maximum $max_pin] : "no flop found"}]
  if {$macro_maximum > -1e30} {
    puts [format "     %-56s %s" "$clock arrival at macro clock pins, for reference" [format "%.1f to %.1f ps" $macro_minimum $macro_maximum]]
  }
  foreach side {setup hold} {
    lassign [path_skew $clock $side 5000] paths skew launch capture
    verdict [expr {$paths > 0 && $skew <= $limit}] "$clock skew on the worst $side paths, at most $limit ps" \
      [expr {$paths > 0 ? [format "%.1f ps over %d paths, %s to %s" $skew $paths $launch $capture] : "no path between flops"}]
  }
}
