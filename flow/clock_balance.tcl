# ----------------------------------------------------------------------------
# clock_balance.tcl : delay early clock branches toward the late ones
# ----------------------------------------------------------------------------
# Behind each leaf the registers of a clock gate arrive one gate delay after
# the free registers, and the tree builder leaves some lone sinks on nets
# above the leaves. Every branch whose registers all arrive well ahead of the
# target gets one clock buffer in front of it a round, taken as high in the
# tree as it can go. Arrivals are taken at SS on placement parasitics with
# the clock wires on M5, as the tree was built.

set balance_cell      BUFx4f_ASAP7_75t_L
set balance_step      20.0
set balance_tolerance 10.0
set balance_rounds    8
set balance_quantile  0.95

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tree from the clock port
# A node is a clock buffer or a clock gate, entered at its clock input.
# Registers and SRAM clock pins are the leaves.
proc clock_tree_nodes {block} {
  set children [dict create]
  set registers [dict create]
  set pending [list [list root [[$block findBTerm clk] getNet]]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] parent net
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        dict lappend children $parent [list [$inst getName] A]
        lappend pending [list [$inst getName] [[$inst findITerm Y] getNet]]
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        dict lappend children $parent [list [$inst getName] CLK]
        lappend pending [list [$inst getName] [[$inst findITerm GCLK] getNet]]
      } elseif {[string match SDF* $master] && $pin eq "CLK"} {
        dict lappend registers $parent [$inst getName]
      } elseif {[[$inst getMaster] isBlock]} {
        dict lappend registers $parent [$inst getName]/$pin
      }
    }
  }
  return [list $children $registers]
}

# Least room below a node: target less the latest register arrival
proc branch_room {node children registers arrivals target rooms_name} {
  upvar $rooms_name rooms
  set room 1e9
  if {[dict exists $registers $node]} {
    foreach register [dict get $registers $node] {
      if {[dict exists $arrivals $register]} {
        set room [expr {min($room, $target - [dict get $arrivals $register])}]
      }
    }
  }
  if {[dict exists $children $node]} {
    foreach child [dict get $children $node] {
      set child_room [branch_room [lindex $child 0] $children $registers $arrivals $target rooms]
      set room [expr {min($room, $child_room)}]
    }
  }
  dict set rooms $node $room
  return $room
}

# Register clock pins by instance name
set register_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set register_pins [$inst getName] $pin
  }
}

set round 0
set inserted 0
while {$round < $balance_rounds} {
  incr round
  lassign [clock_tree_nodes $block] children registers

  # Register arrivals and target
  set arrivals [dict create]
  dict for {node names} $registers {
    foreach name $names {
      if {![dict exists $register_pins $name]} {
        dict set register_pins $name [get_pins $name]
      }
      set arrival [get_property [dict get $register_pins $name] arrival_max_rise]
      if {[string is double -strict $arrival]} {
        dict set arrivals $name $arrival
      }
    }
  }
  set all [lsort -real [dict values $arrivals]]
  set target [lindex $all [expr {int($balance_quantile * ([llength $all] - 1))}]]
  utl::report [format "Clock balance round %d: %d registers from %.1f to %.1f ps, target %.1f ps" \
    $round [llength $all] [lindex $all 0] [lindex $all end] $target]

  # Highest branches with room for a buffer
  # Registers that hang on a net beside branches, where the tree builder
  # left a lone sink or a leaf also drives gates, share one buffer a net.
  set rooms [dict create]
  branch_room root $children $registers $arrivals $target rooms
  set chosen {}
  set pending [dict get $children root]
  while {[llength $pending]} {
    set node [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lassign $node name input
    if {[dict get $rooms $name] > $balance_step + $balance_tolerance} {
      set box [[$block findInst $name] getBBox]
      lappend chosen [list [list $name/$input] [$box xMin] [$box yMin]]
      continue
    }
    if {![dict exists $children $name]} {
      continue
    }
    lappend pending {*}[dict get $children $name]
    set loads {}
    set xs {}
    set ys {}
    if {[dict exists $registers $name]} {
      foreach register [dict get $registers $name] {
        set inst [$block findInst $register]
        if {$inst ne "NULL" && [dict exists $arrivals $register] &&
            $target - [dict get $arrivals $register] > $balance_step + $balance_tolerance} {
          set box [$inst getBBox]
          lappend loads $register/CLK
          lappend xs [$box xMin]
          lappend ys [$box yMin]
        }
      }
    }
    if {[llength $loads]} {
      lappend chosen [list $loads [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    }
  }
  if {[llength $chosen] == 0} {
    break
  }

  # One buffer ahead of each chosen branch
  foreach entry $chosen {
    lassign $entry loads x y
    set load_pins {}
    foreach load $loads {
      lappend load_pins [get_pins $load]
    }
    insert_buffer -buffer_cell $balance_cell \
      -load_pins $load_pins \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clkbal_$inserted \
      -net_name clkbal_net_$inserted
    incr inserted
  }
  utl::report "Clock balance round $round: [llength $chosen] branches delayed, $inserted buffers in all"
  detailed_placement
  estimate_parasitics -placement
}
