# ----------------------------------------------------------------------------
# slew_drive.tcl : faster drivers for the routed level's slew and setup
# ----------------------------------------------------------------------------
# Detailed routes lengthen a few nets past what repair on the global routes
# saw (3 pins at up to 91.5 ps against 90 ps in run 15). The driver of each
# load pin within 5% of the data transition limit on the extracted wires
# takes the next faster threshold voltage of the same cell, RVT to LVT or
# LVT to SLVT, whose layout and pins are those of the cell it replaces, so
# no wire moves. This session only chooses the drivers, because extraction
# drops the router's patches from the database. The final stage applies the
# list that it writes.

read_db $::env(BUILD)/route.odb
set level $::env(LEVEL)
if {[file exists $::env(FLOW_DIR)/$level/corners.tcl]} {
  source $::env(FLOW_DIR)/$level/corners.tcl
} else {
  source $::env(FLOW_DIR)/corners.tcl
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/slew_drive.spef
read_spef $::env(BUILD)/slew_drive.spef

proc slew_lines {args} {
  sta::redirect_string_begin
  report_check_types -max_slew -digits 2 {*}$args
  set lines {}
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} {
      lappend lines [list $pin $limit $slew]
    }
  }
  return $lines
}

# Limit of the constraints, less 5%
set worst [slew_lines]
if {[llength $worst] == 0} {
  utl::error FDP 21 "No data slew figure in report_check_types, so the slew misses cannot be judged."
}
# The data limit is the largest, since clock pins have a lower one of their
# own, which the constraints keep.
set limit 0.0
foreach entry [concat $worst [slew_lines -violators]] {
  set limit [expr {max($limit, [lindex $entry 1])}]
}
set_max_transition [expr {0.95 * $limit}] [current_design]

set block [ord::get_db_block]
set swaps [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  set left 0
  foreach entry [slew_lines -violators] {
    lassign $entry pin_name pin_limit slew
    set pin [get_pins $pin_name]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      incr left
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]

    # Registers and clock gates keep their cells, which the a1 stepping
    # freezes (check-flops)
    if {[[$inst getMaster] isSequential] || [string match ICG* $master]} {
      incr left
      continue
    }
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
      set faster ${stem}L
    } elseif {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
      set faster ${stem}SL
    } else {
      incr left
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $faster]
    dict set swaps [$inst getName] $faster
    incr changed
  }
  utl::report [format "Slew drive round %d: %d drivers made faster, %d pins left over %.1f ps" $round $changed $left [expr {0.95 * $limit}]]
  if {$changed == 0} {
    break
  }
}

# Setup paths
# A slew repair can lengthen a path that the extraction then finds short by
# a few ps (-6.5 ps in run 48's a1 second round). Each gate on a path with
# less than 5 ps of setup slack takes the next faster threshold voltage in
# the same way, the worst paths first, until none is left or a round swaps
# nothing. Registers, clock gates and clock buffers keep their cells.
proc faster_master {master} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}SL
  }
  return ""
}

for {set round 1} {$round <= 5} {incr round} {
  set changed 0
  set paths [find_timing_paths -path_delay max -slack_max 5 -group_path_count 200 -endpoint_path_count 1]
  foreach path_end $paths {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [string match ICG* $master] || [[$iterm getNet] getSigType] eq "CLOCK"} {
        continue
      }
      set faster [faster_master $master]
      if {$faster eq ""} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $faster]
      dict set swaps [$inst getName] $faster
      incr changed
    }
  }
  utl::report [format "Setup drive round %d: %d paths under 5 ps, %d gates made faster" $round [llength $paths] $changed]
  if {$changed == 0} {
    break
  }
}
tee -file $::env(BUILD)/reports/slew_drive.txt {report_worst_slack -max -digits 1}

set list [open $::env(BUILD)/slew_drive.txt w]
dict for {name master} $swaps {
  puts $list "$name $master"
}
close $list
utl::report "[dict size $swaps] drivers listed in slew_drive.txt"
