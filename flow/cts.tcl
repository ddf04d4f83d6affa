# ----------------------------------------------------------------------------
# cts.tcl : clock tree, then setup and hold repair
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/chains.odb
source $::env(FLOW_DIR)/corners.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block  [ord::get_db_block]
set report $::env(BUILD)/reports/cts.txt
file delete $report

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, which
# clocks them well ahead of the flops beside them. Their pins on the clock
# port's net are taken off and hung on the register tree once it stands.
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clocks $iterm
  }
}
foreach pin $sram_clocks {
  $pin disconnect
}

# Tree
# The platform estimates clock wires at 51 ohm/um, while the tree runs on
# M5 at about 19. With two corners loaded the tree builder finds no layout
# for its dummy loads (CTS-0118), so it balances without them.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# SRAMs on the register tree
source $::env(FLOW_DIR)/sram_clocks.tcl

# Leaf buffers at their registers
# The trees behind the stage-2 and outcome gates come out as H-trees whose
# leaf buffers stay at the branch points, up to 56 um from their registers,
# and those leaves broke the 60 ps clock slew limit. A leaf buffer more than
# 10 um from the centre of its registers is moved to that centre.
set leaf_distance [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {![string match SDF* [[$sink getMaster] getName]]} {
      set xs {}
      break
    }
    lappend xs [[$sink getBBox] xMin]
    lappend ys [[$sink getBBox] yMin]
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$inst getBBox]
  if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $leaf_distance} {
    $inst setLocation $x $y
    utl::report "[$inst getName] moved to its [llength $xs] registers"
  }
}

# Legal placement of the tree buffers
detailed_placement
estimate_parasitics -placement

# Gated branches against free ones
source $::env(FLOW_DIR)/clock_balance.tcl

# Constraints again
# Port budgets now count from the registers' mean clock arrival, which the
# constraints measure once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]

tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}

# Clock gates
# The platform's list bars every ICG from synthesis. Repair may size the
# gates that synthesis placed, whose enables meet their clock about 200 ps
# ahead of the registers behind them.
unset_dont_use [get_lib_cells */ICGx*]

# Setup
# Global route parasitics cost the worst paths 50 ps against these
# placement estimates (run 11b), so repair aims 30 ps above zero.
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose

# Hold
# The margin covers the a1 hold uncertainty, 5 ps above a0's, and the few ps
# that the slice loses when it is timed flat in the top. The platform's list
# bars the HB delay cells with every other *xp* cell. Hold repair takes them,
# because with buffers alone it ran out at 12,315 (RSZ-0060): a BUFx2 gives a
# few ps at FF, and each SRAM input needs about 50 ps.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

write_db $::env(BUILD)/cts.odb
