# ----------------------------------------------------------------------------
# cts.tcl : top clock tree balanced against the slices
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/chains.odb
source $::env(FLOW_DIR)/fdp_top/corners.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/fdp_top/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block  [ord::get_db_block]
set units  [$block getDbUnitsPerMicron]
set report $::env(BUILD)/reports/cts.txt
file delete $report

# Slice latency
# A slice's view carries its tree's latency in its arcs and gives it as the
# clock pin's clock tree paths. A view written before the slice's tree gives
# the pin the load of its unbuffered clock net (about 2 pF) and no early
# path, and the top cannot be balanced against it, so the stage stops.
set view [open $::env(SLICE_VIEWS)/fdp_slice_slow.lib]
set text [read $view]
close $view
set paths [dict create]
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {[regexp $pattern $text -> rise fall]} {
    dict set paths $kind [expr {$kind eq "min" ? min($rise, $fall) : max($rise, $fall)}]
  }
}
if {![dict exists $paths min] || [dict get $paths min] <= 0} {
  utl::error FDP 4 "The slice's view has no clock tree latency. Write the views from the slice's final database (make route) first."
}
set slice_latency [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
utl::report [format "Slice latency %.1f ps from its view" $slice_latency]

# Macro clock pins off the tree
# The tree builder would give the SRAMs and the slices a macro tree of their
# own, balanced by the slices' view latency. Their pins are taken off the
# clock port's net. The SRAMs join the register tree once it stands, and the
# slices get a branch of their own.
set clock_port     [$block findBTerm clk]
set clock_port_net [$clock_port getNet]
set sram_clocks  {}
set slice_clocks {}
foreach iterm [$clock_port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "fdp_slice"} {
    lappend slice_clocks $iterm
  } elseif {[$master isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach pin [concat $sram_clocks $slice_clocks] {
  $pin disconnect
}

# Configuration stages off the tree
# Each slice's configuration stage sits on the north edge above its slice,
# up to 560 um from the centre. The tree builder splits its sinks between
# branches by count, so these few were reached from the far side of the
# centre through up to nine repeaters and clocked 830 ps after the centre's
# registers (run 26). Each stage's registers and clock gate go on a net of
# their own, which a repeated line of its own drives once the tree stands.
set stage_clocks [dict create]
foreach iterm [$clock_port_net getITerms] {
  if {[regexp {^g_slice\\?\[([0-3])\\?\]\.u_cfg_stage\.} [[$iterm getInst] getName] -> slice]} {
    dict lappend stage_clocks $slice $iterm
  }
}
dict for {slice pins} $stage_clocks {
  foreach pin $pins {
    $pin disconnect
  }
}

# Clock gates split at their registers, with their own scan enable
# Whole, the request bus gate drove 519 registers through a tree of its own
# and clocked them 230 ps ahead of the registers that feed them, the worst
# setup path after the tree in run 35 (-148 ps at global route).
source $::env(FLOW_DIR)/gate_split.tcl
detailed_placement

# Clock gate drive
# Synthesis maps every gate to ICGx1, which then drives the root of its
# branch's tree over the wire to its registers. On run 31's routed wires the
# packer's spare gate, with 512 registers, gave a 136 ps slew there and
# clocked its registers 247 ps after the skid registers that feed them. A
# gate with 16 registers or more drives through an ICGx4 of the same
# threshold voltage, and is legalized with the tree's buffers, also where
# the stage placed it by hand.
set sized_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx1_(ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
    continue
  }
  set sinks 0
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated ne "NULL"} {
    set sinks [expr {[llength [$gated getITerms]] - 1}]
  }
  if {$sinks >= 16} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_$suffix]
    $inst setPlacementStatus PLACED
    incr sized_gates
  }
}
utl::report "$sized_gates clock gates sized to ICGx4"

# Register tree
# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at about 19. Without insertion delays the tree builder builds no
# separate tree for the gates.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -no_insertion_delay

# Registers back on their gates
foreach entry $gated_registers {
  lassign $entry net pins
  foreach pin $pins {
    $pin connect $net
  }
}

# SRAMs on the register tree
source $::env(FLOW_DIR)/sram_clocks.tcl

# Long tree nets
# The tree builder's upper levels drive leaf buffers up to 250 um away on
# M5, whose resistance then sets the slew (133 clock pins over 60 ps and 58
# over 90 ps on placement estimates, run 47). The loads of each net with a
# pin over 55 ps are split along x into groups of at most eight within
# 35 um. Each group gets a buffer at its centre, fed by repeaters at most
# 80 um apart from the driver, each of which drives one load. Groups left
# on the driver within 35 um kept up to 99 ps, because the driver's wire to
# every group still carried the whole net. The balance below takes the
# added delay.
# The clock port's net is left to the branch heads below.
set split_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set split_span   [expr {35 * $units}]
set split_reach  [expr {80 * $units}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]
        && [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max] > 55.0} {
      lappend split_nets $net
      break
    }
  }
}

set split_count 0
foreach net $split_nets {
  set loads {}
  set driver_point {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver_point $point
    } elseif {[$iterm isInputSignal]} {
      lappend loads [concat $point [list $iterm]]
    }
  }
  if {$driver_point eq {}} {
    continue
  }

  set groups {}
  set group {}
  foreach load [lsort -integer -index 0 $loads] {
    if {[llength $group] && ([lindex $load 0] - [lindex $group 0 0] > $split_span || [llength $group] == 8)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group

  set index 0
  foreach group $groups {
    set x [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set prefix [$net getName]_split_$index
    lassign $driver_point driver_x driver_y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set repeaters [expr {int(ceil(double($distance) / $split_reach)) - 1}]
    set feed $net
    for {set step 0} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step + 1) / ($repeaters + 1)}]
      set buffer [odb::dbInst_create $block $split_master ${prefix}_$step]
      set buffered [odb::dbNet_create $block ${prefix}_${step}_net]
      $buffered setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $buffered
      $buffer setLocation [expr {round($driver_x + ($x - $driver_x) * $fraction) - [$split_master getWidth] / 2}] \
        [expr {round($driver_y + ($y - $driver_y) * $fraction)}]
      $buffer setPlacementStatus PLACED
      set feed $buffered
      incr split_count
    }
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $feed
    }
    incr index
  }
}
utl::report "[llength $split_nets] tree nets split with $split_count buffers"

# Timing is read again, since the arrivals behind the new nets were not
# updated without it (a test on run 47's tree kept the slew of 222.3 ps)
read_sdc $::env(SDC_FLOW)

# Gated branches against free ones
detailed_placement
source $::env(FLOW_DIR)/clock_balance.tcl

# Slice branch
# One trunk a side runs from the clock pin along the bottom row of the north
# corridor to the middle between the side's two slice clock pins, and splits
# there into two equal arms, so that the four slices are clocked together.
# BUFx12 repeaters stand every 60 um.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeater_step [expr {60 * $units}]
set slice_box [[[lindex $slice_clocks 0] getInst] getBBox]
set branch_y  [expr {[$slice_box yMax] + round(1.5 * $units)}]
set branch_count 0

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Buffers every repeater_step from x_from to x_to on row y, driven from net
# and named after prefix, with one at x_from too unless first is 1; returns
# the net of the last buffer
proc repeated_line {net x_from x_to {prefix slice_clock} {y ""} {first 1}} {
  global block buffer_master repeater_step branch_y branch_count
  if {$y eq ""} {
    set y $branch_y
  }
  set length [expr {abs($x_to - $x_from)}]
  set steps [expr {max(1, int(ceil(double($length) / $repeater_step)))}]
  for {set step $first} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set buffer [odb::dbInst_create $block $buffer_master ${prefix}_buffer_$branch_count]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$branch_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    incr branch_count
  }
  return $net
}

set root_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]

# Branch heads
# Every branch starts with a buffer below the clock pin, so that the pin's
# net stays short. Without heads it ran to the first repeater of each line
# and to the register tree's root, up to 112 um below the pin, and gave
# them 239 to 278 ps of slew on placement estimates.
set register_head [odb::dbInst_create $block $buffer_master registers_clock_head]
set register_net [odb::dbNet_create $block registers_clock_head_net]
$register_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $register_net
  }
}
[$register_head findITerm A] connect $clock_port_net
[$register_head findITerm Y] connect $register_net
$register_head setLocation [expr {$root_x - [$buffer_master getWidth] / 2}] $branch_y
$register_head setPlacementStatus PLACED
set by_x [lsort -integer -index 0 [lmap pin $slice_clocks {list [pin_x $pin] $pin}]]
foreach {outer inner} [concat [lrange $by_x 0 1] [lreverse [lrange $by_x 2 3]]] {
  lassign $outer outer_x outer_pin
  lassign $inner inner_x inner_pin
  set middle [expr {($outer_x + $inner_x) / 2}]
  set trunk [repeated_line $clock_port_net $root_x $middle slice_clock "" 0]
  $outer_pin connect [repeated_line $trunk $middle $outer_x]
  $inner_pin connect [repeated_line $trunk $middle $inner_x]
}

# Configuration stage lines
# A line from the clock pin along the stage's row to the middle of its
# registers, then a leaf buffer for the registers and one behind the clock
# gate for the registers it gates, so that both groups are two stages from
# the line's end.
dict for {slice pins} $stage_clocks {
  set x_sum 0
  set y_sum 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set stage_x [expr {$x_sum / [llength $pins]}]
  set stage_y [expr {$y_sum / [llength $pins]}]
  set line [repeated_line $clock_port_net $root_x $stage_x stage${slice}_clock $stage_y 0]
  set leaf [odb::dbInst_create $block $buffer_master stage${slice}_clock_leaf]
  [$leaf findITerm A] connect $line
  set leaf_net [odb::dbNet_create $block stage${slice}_clock_leaf_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $stage_x $stage_y
  $leaf setPlacementStatus PLACED
  foreach pin $pins {
    set inst [$pin getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $pin connect $line
      set gated [[$inst findITerm GCLK] getNet]
      set gate_buffer [odb::dbInst_create $block $buffer_master stage${slice}_clock_gated]
      set gate_net [odb::dbNet_create $block stage${slice}_clock_gated_net]
      $gate_net setSigType CLOCK
      foreach load [$gated getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $gate_net
        }
      }
      [$gate_buffer findITerm A] connect $gated
      [$gate_buffer findITerm Y] connect $gate_net
      set box [$inst getBBox]
      $gate_buffer setLocation [$box xMax] [$box yMin]
      $gate_buffer setPlacementStatus PLACED
    } else {
      $pin connect $leaf_net
    }
  }
}

# Legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement

# Constraints again
# Port budgets now count from the registers' mean clock arrival, which the
# constraints measure once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

# One BUFx2 between net and loads, named after prefix, placed at x y
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
proc delay_stage {net loads prefix x y} {
  global block delay_master delay_count
  set buffer [odb::dbInst_create $block $delay_master ${prefix}_$delay_count]
  set delayed [odb::dbNet_create $block ${prefix}_net_$delay_count]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  foreach load $loads {
    $load disconnect
    $load connect $delayed
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr delay_count
}

# Mean late arrival at a set of clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Branch of a load on the clock port's net, by the name of its instance
proc branch_of {name} {
  if {[regexp {^(slice_clock_buffer|slices_delay)_} $name]} {
    return slices
  }
  if {[regexp {^stage([0-3])_(clock_buffer|delay)_} $name -> slice]} {
    return stage$slice
  }
  return registers
}

# Clock pins of each branch: the top's own registers in the centre, each
# configuration stage's registers, and the slices' clock pins, whose
# registers follow by the slice's own latency
set branch_pins [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fdp_slice"} {
    dict lappend branch_pins slices $pin
  } elseif {[string match SDF* $master]} {
    if {[regexp {^g_slice\[([0-3])\]\.u_cfg_stage\.} [get_property $cell full_name] -> slice]} {
      dict lappend branch_pins stage$slice $pin
    } else {
      dict lappend branch_pins registers $pin
    }
  }
}
proc branch_arrival {branch} {
  global branch_pins slice_latency
  set arrival [mean_arrival [dict get $branch_pins $branch]]
  if {$branch eq "slices"} {
    set arrival [expr {$arrival + $slice_latency}]
  }
  return $arrival
}

# Gated branches
# The tree builder balances a clock gate's branch against the free registers
# only roughly, and left the skid buffer's 512 registers 100 ps ahead of
# the rest (run 28). Each gate whose registers are more than 15 ps early on
# the mean of the top's registers gets BUFx2 stages ahead of its clock pin.

# Clock gate above a register clock pin, or "" for a free register
proc gate_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set top_pins [dict get $branch_pins registers]
set gated [dict create]
foreach pin $top_pins {
  set gate [gate_of $pin]
  if {$gate ne ""} {
    dict lappend gated $gate $pin
  }
}
for {set round 0} {$round < 4} {incr round} {
  set target [mean_arrival $top_pins]
  set added 0
  dict for {gate pins} $gated {
    set gap [expr {$target - [mean_arrival $pins]}]
    if {$gap <= 15.0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set box [$gate getBBox]
    for {set stage 0} {$stage < max(1, int($gap / 20.0))} {incr stage} {
      delay_stage [$clock_pin getNet] [list $clock_pin] gate_delay [$box xMin] [$box yMin]
      incr added
    }
    utl::report [format "%s: registers %.1f ps early" [$gate getName] $gap]
  }
  if {$added == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
utl::report "$delay_count delay buffers ahead of clock gates"

# Balance
# Every branch but the latest waits behind a chain of BUFx2 at its root,
# while it is more than 10 ps (half a stage at SS) early, with one stage
# for every 25 ps of the gap in each round. The target is the latest
# branch before the first round. Taken afresh each round, it rose with the
# delay that the stages added to the latest branch's wire, by 230 ps in 27
# rounds (run 36's first try).
report_worst_slack -max -digits 1
set latest 0.0
dict for {branch pins} $branch_pins {
  set latest [expr {max($latest, [branch_arrival $branch])}]
}
for {set round 0} {$round < 40} {incr round} {
  set arrivals [dict create]
  dict for {branch pins} $branch_pins {
    dict set arrivals $branch [branch_arrival $branch]
  }
  utl::report "Round $round: [join [lmap {branch arrival} $arrivals {format "%s %.1f" $branch $arrival}] {, }] ps"
  set added 0
  dict for {branch arrival} $arrivals {
    if {$latest - $arrival <= 10.0} {
      continue
    }
    set prefix [expr {$branch eq "registers" ? "registers_delay" : ($branch eq "slices" ? "slices_delay" : "${branch}_delay")}]
    for {set stage 0} {$stage < max(1, int(($latest - $arrival) / 25.0))} {incr stage} {
      set loads {}
      foreach iterm [$clock_port_net getITerms] {
        if {[$iterm isInputSignal] && [branch_of [[$iterm getInst] getName]] eq $branch} {
          lappend loads $iterm
        }
      }
      set box [[[lindex $loads 0] getInst] getBBox]
      delay_stage $clock_port_net $loads $prefix [$box xMin] [$box yMax]
    }
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::report "$delay_count delay buffers in all"

# Root buffer
# The port's drive is a BUFx4 (the constraints' driving cell), which is weak
# for the seven branch heads. A BUFx16f beside the pin takes every load of
# the pin's net. It adds the same delay to every branch, so the balance
# holds.
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root_buffer [odb::dbInst_create $block $root_master clock_root_buffer]
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $root_net
  }
}
[$root_buffer findITerm A] connect $clock_port_net
[$root_buffer findITerm Y] connect $root_net
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$root_buffer setLocation [expr {$root_x - [$root_master getWidth] / 2}] [expr {[$core yMax] - 2 * $row_height}]
$root_buffer setPlacementStatus PLACED

detailed_placement
estimate_parasitics -placement

tee -file $report -append {report_clock_skew -setup -include_internal_latency -digits 1}
tee -file $report -append {report_clock_skew -hold -include_internal_latency -digits 1}
tee -file $report -append {report_clock_latency -include_internal_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}

# Clock gates
# The platform's list bars every ICG from synthesis. Repair may size the
# gates that synthesis placed.
unset_dont_use [get_lib_cells */ICGx*]

# Setup
repair_timing -setup -repair_tns 100 -verbose

# Hold
# The margin covers the a1 hold uncertainty, 5 ps above a0's. Hold repair
# takes the HB delay cells, which the platform's list bars with every other
# *xp* cell, because a BUFx2 gives a few ps at FF and each SRAM input needs
# about 50 ps.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose

# Legal placement
detailed_placement -max_displacement {120 60}
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
tee -file $report -append {report_clock_skew -setup -include_internal_latency -digits 1}
tee -file $report -append {report_clock_skew -hold -include_internal_latency -digits 1}
tee -file $report -append {report_clock_latency -include_internal_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

write_db $::env(BUILD)/cts.odb
