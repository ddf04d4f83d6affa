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

# Register tree
# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at about 19.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# SRAMs on the register tree
source $::env(FLOW_DIR)/sram_clocks.tcl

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

# Buffers every repeater_step from x_from to x_to at branch_y, driven from
# net; returns the net of the last buffer
proc repeated_line {net x_from x_to} {
  global block buffer_master repeater_step branch_y branch_count
  set length [expr {abs($x_to - $x_from)}]
  set steps [expr {max(1, int(ceil(double($length) / $repeater_step)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set buffer [odb::dbInst_create $block $buffer_master slice_clock_buffer_$branch_count]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block slice_clock_net_$branch_count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $branch_y
    $buffer setPlacementStatus PLACED
    incr branch_count
  }
  return $net
}

set root_x [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2}]
set by_x [lsort -integer -index 0 [lmap pin $slice_clocks {list [pin_x $pin] $pin}]]
foreach {outer inner} [concat [lrange $by_x 0 1] [lreverse [lrange $by_x 2 3]]] {
  lassign $outer outer_x outer_pin
  lassign $inner inner_x inner_pin
  set middle [expr {($outer_x + $inner_x) / 2}]
  set trunk [repeated_line $clock_port_net $root_x $middle]
  $outer_pin connect [repeated_line $trunk $middle $outer_x]
  $inner_pin connect [repeated_line $trunk $middle $inner_x]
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

# Mean late arrival at the top's core register clock pins and the slices'
# clock pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set register_pins {}
set slice_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match SDF* $master]} {
    lappend register_pins $pin
  } elseif {$master eq "fdp_slice"} {
    lappend slice_pins $pin
  }
}

# Balance
# The later side waits for the other behind a chain of BUFx2 at its root:
# the register tree when the slices' registers are late by their own tree,
# the slice branch when they are early. A stage is added while the gap is
# more than half the delay that the last stage gave.
report_worst_slack -max -digits 1
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
set stage_delay 0.0
set registers [mean_arrival $register_pins]
set slices [expr {[mean_arrival $slice_pins] + $slice_latency}]
set delayed [expr {$slices > $registers ? "registers" : "slices"}]
set previous [expr {abs($slices - $registers)}]
for {set round 0} {$round < 16} {incr round} {
  set registers [mean_arrival $register_pins]
  set slices [expr {[mean_arrival $slice_pins] + $slice_latency}]
  set gap [expr {$delayed eq "registers" ? $slices - $registers : $registers - $slices}]
  utl::report [format "Mean register clock arrival %.1f ps, slices' registers %.1f ps" $registers $slices]
  if {$delay_count > 0} {
    set stage_delay [expr {$previous - $gap}]
  }
  if {$gap < $stage_delay / 2} {
    break
  }
  set loads {}
  foreach iterm [$clock_port_net getITerms] {
    set branch [regexp {^(slice_clock_buffer|slices_delay)_} [[$iterm getInst] getName]]
    if {[$iterm isInputSignal] && $branch == ($delayed eq "slices")} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block $delay_master ${delayed}_delay_$delay_count]
  set net [odb::dbNet_create $block ${delayed}_delay_net_$delay_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_port_net
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  incr delay_count
  set previous $gap
  estimate_parasitics -placement
}
utl::report "$delay_count delay buffers ahead of the $delayed"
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
