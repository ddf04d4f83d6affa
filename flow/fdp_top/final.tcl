# ----------------------------------------------------------------------------
# final.tcl : top fill, final database, DEF, netlist and report
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/route.odb
source $::env(FLOW_DIR)/fdp_top/corners.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Net names apart from instance names
# As in the slice, the gates' scan enable net shares its name with its
# buffer, and Verilog readers refuse such a netlist.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    utl::report "net $name renamed ${name}_net"
  }
}

# Faster drivers for the last slew and setup misses (slew_drive.tcl)
if {[file exists $::env(BUILD)/slew_drive.txt]} {
  set drive_list [open $::env(BUILD)/slew_drive.txt]
  foreach line [split [string trim [read $drive_list]] "\n"] {
    if {[regexp {^(\S+)\s+(\S+)$} $line -> name master]} {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
    }
  }
  close $drive_list
}

# Fill
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires beside them. Each threshold flavour needs fillers of
# its own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# Database, DEF and netlist
write_db      $::env(BUILD)/final.odb
write_def     $::env(BUILD)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD)/final.v

# Extracted timing at SS and FF
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/final.spef
read_spef $::env(BUILD)/final.spef

set report $::env(BUILD)/reports/final.txt
file delete $report
tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_worst_slack -max -digits 1}
tee -file $report -append {report_tns -max -digits 1}
tee -file $report -append {report_worst_slack -min -digits 1}
tee -file $report -append {report_tns -min -digits 1}
tee -file $report -append {report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}

# Cells and area
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    incr cells
    incr slvt [string match *_SL [$master getName]]
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set summary [open $report a]
puts $summary "\nCells"
puts $summary [format "  %-28s %10d" "standard cells" $cells]
puts $summary [format "  %-28s %10.1f %%" "SLVT" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "  %-28s %10.1f um2" "standard cell area" $cell_area]
puts $summary [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $summary [format "  %-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

# Picture of the routed level, about 4,000 pixels wide
set die [$block getDieArea]
save_image -resolution [expr {double([$die dx]) / $units / 4000}] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(BUILD)/final.png
