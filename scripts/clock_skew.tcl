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

# Arrival of the rising clock edge at a clock pin, midway between its early
# and late arrival, so that the OCV derates do not count as skew. Empty when
# the timer gives no finite arrival, as for a pin that the clock does not reach
# in this mode.
proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || $value < -1e20 || $value > 1e20} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrivals at every flop clock pin of a clock. Clock pins of SRAMs and
# hardened blocks are left out and returned apart.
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
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
      incr unread
      continue
    }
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
# registers of a clock (flops, SRAMs and hardened blocks), from the arrivals
# at their clock pins as above. Clock gate enables are left out, since a gate
# is clocked early by design. A path to or from a block named in
# hardened_blocks is left out and counted apart, because the block's
# registers are clocked its internal latency after its clock pin, which
# only flat timing sees.
# Returns {paths unread skew launch capture blocked}.
set hardened_blocks {}

proc path_skew {clock side count} {
  global hardened_blocks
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
  set unread 0
  set blocked 0
  foreach pair $pairs {
    if {[lsearch -exact $hardened_blocks [get_property [lindex $pair 0] ref_name]] >= 0 ||
        [lsearch -exact $hardened_blocks [get_property [lindex $pair 1] ref_name]] >= 0} {
      incr blocked
      continue
    }
    set arrivals {}
    foreach cell $pair {
      lappend arrivals [clock_arrival [get_pins -of_objects $cell -filter "is_register_clock"]]
    }
    if {"" in $arrivals} {
      incr unread
      continue
    }
    set skew [expr {abs([lindex $arrivals 1] - [lindex $arrivals 0])}]
    if {$skew > $worst} {
      set worst $skew
      set launch [get_full_name [lindex $pair 0]]
      set capture [get_full_name [lindex $pair 1]]
    }
  }
  return [list [expr {[llength $pairs] - $blocked}] $unread $worst $launch $capture $blocked]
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
    lassign [path_skew $clock $side 5000] paths unread skew launch capture blocked
    verdict [expr {$paths > 0 && $unread == 0 && $skew <= $limit}] "$clock skew on the worst $side paths, at most $limit ps" \
      [expr {$paths > 0 ? [format "%.1f ps over %d paths (%d unread, %d to or from a block left to flat timing), %s to %s" \
                             $skew $paths $unread $blocked $launch $capture] \
                        : "no path between registers"}]
  }
}
