# ----------------------------------------------------------------------------
# eco_route.tcl : detailed route of the ECO's changed nets
# ----------------------------------------------------------------------------
# A scratch session from the ECO's DEF. Every net that keeps its a0 wires
# becomes a special net here, with its shapes as special wires, so that the
# router sees it as fixed metal and routes only the nets without wires. The
# session reads the DEF and not an .odb file, on which this conversion is
# known to crash.

source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(BUILD)/eco_place.def
set block [ord::get_db_block]

# Changed cells
# A held wire on M1 to M2 over a new or resized cell can leave one of its
# pins without an access point, which stops the router (DRT-1231). Such
# nets are routed again too, unless they carry a clock.
set bins [dict create]
set bin 2000
set file [open $::env(BUILD)/eco_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {[$box xMin] - 100}]
  set y1 [expr {[$box yMin] - 100}]
  set x2 [expr {[$box xMax] + 100}]
  set y2 [expr {[$box yMax] + 100}]
  for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
    for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
      dict lappend bins $i,$j [list $x1 $y1 $x2 $y2]
    }
  }
}
close $file

proc over_changed_cell {shape} {
  global bins bin
  foreach i [list [expr {[$shape xMin] / $bin}] [expr {[$shape xMax] / $bin}]] {
    foreach j [list [expr {[$shape yMin] / $bin}] [expr {[$shape yMax] / $bin}]] {
      if {![dict exists $bins $i,$j]} {
        continue
      }
      foreach box [dict get $bins $i,$j] {
        lassign $box x1 y1 x2 y2
        if {[$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Held nets as special wiring
set low_layers {M1 V1 M2}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held 0
set freed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set shapes {}
  set blocking 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via $via {*}[$shape getViaXY]]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
        lappend shapes [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {$layer in $low_layers && [over_changed_cell $shape]} {
        set blocking 1
      }
    }
  }
  if {$blocking && [$net getSigType] ne "CLOCK"} {
    odb::dbWire_destroy $wire
    incr freed
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach item $shapes {
    if {[lindex $item 0] eq "via"} {
      odb::dbSBox_create $special [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
    } else {
      odb::dbSBox_create $special {*}[lrange $item 1 end] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held $held nets as special wiring, freed $freed nets over changed cells"

# Route
# The global route gives guides to the nets without wires alone, around the
# held metal. The router's first round still visits every tile of the
# level, and on the slice it passed 19 GB at a third of the round, on M2 to
# M6 as on M2 to M4, so make starts this stage only when there is room.
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_LAYER) 0.16
global_route -allow_congestion -verbose
detailed_route \
  -droute_end_iter      $::env(ECO_ROUTE_ROUNDS) \
  -output_drc           $::env(BUILD)/reports/eco_drc.rpt \
  -verbose              1
check_antennas -report_file $::env(BUILD)/reports/eco_antennas.rpt

write_def $::env(BUILD)/eco_route.def
