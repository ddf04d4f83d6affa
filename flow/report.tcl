# ----------------------------------------------------------------------------
# report.tcl : timing, cells, congestion and picture of a placed level
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/place.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Level's own wire estimate
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/wire_rc.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/wire_rc.tcl
}

estimate_parasitics -placement

set report $::env(BUILD)/reports/place.txt
file delete $report
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Setup at SS, ideal clocks
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

# Cells by threshold voltage, with macros and taps apart
set counts [dict create L 0 R 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt
  dict incr counts $vt
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF} $name]} { incr flops }
  if {[regexp {^SDF} $name]} { incr scan_flops }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

set summary [open $report a]
puts $summary "\nCells"
puts $summary [format "  %-28s %10d" "standard cells" $cells]
foreach vt {L R SL} {
  puts $summary [format "  %-28s %10d %6.1f %%" "${vt}VT" [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
puts $summary [format "  %-28s %10d" "scan flops" $scan_flops]
puts $summary [format "  %-28s %10d" "flops without scan" $flops]
puts $summary [format "  %-28s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $summary [format "  %-28s %10.1f um2" "core area" $core_area]
puts $summary [format "  %-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# Picture of the placed level, about 4,000 pixels wide
set die [$block getDieArea]
save_image -resolution [expr {double([$die dx]) / $units / 4000}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(BUILD)/place.png

# Congestion from a trial global route, which is not kept. Ten rounds of
# rip-up show where the overflow lies without routing the level to the end.
# It comes after the picture, which a failing route would otherwise lose.
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.25
set markers $::env(BUILD)/reports/congestion.rpt
tee -file $report -append [list global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $markers -verbose]
