# ----------------------------------------------------------------------------
# chains.tcl : top scan chains stitched by location
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/place.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
source $::env(FLOW_DIR)/fdp_top/wire_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Scan flops by clock and place
set flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FDP 2 "[$inst getName]: clock pin not traced to clk or pclk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains and their pins
# The slices' own chains take scan_in[15:0]. The top's core flops fill
# chains 16 to 18 and its APB flops chain 19, so that no chain mixes clocks
# and none needs a lock-up latch.
set chain_pins [list \
  [list 16 clk  0 3] \
  [list 17 clk  1 3] \
  [list 18 clk  2 3] \
  [list 19 pclk 0 1] \
]

# Order
# The scan pins sit on the west edge, so each clock's flops are cut into
# bands of equal count from north to south. A chain runs east and back west
# through its band, so that both ends lie at the west edge. The band is cut
# into strips of 50 um in x, and the chain takes the upper half of each
# strip on its way east and the lower half on its way back. The configuration
# stages stand alone over their slices, and with halves cut over the whole
# band one chain went out to S3's stage and came back to the middle of the
# die in a single 350 um hop (run 31). Within a half strip the flops go
# clock gate by clock gate, each group column by column, which keeps
# neighbours on one leaf of the tree and spares the scan inputs their hold
# cells.
set column_width [expr {round(2.16 * $units)}]
set strip_width  [expr {round(50.0 * $units)}]

proc part_order {part direction} {
  global column_width
  set keyed {}
  set columns [dict create]
  foreach flop $part {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    set rank [expr {($column % 2) ? -$y : $y}]
    set group [[[$inst findITerm CLK] getNet] getName]
    dict lappend columns $group $column
    lappend keyed [list $column $rank $inst $group]
  }
  set places {}
  dict for {group list} $columns {
    lappend places [list $group [expr {double([tcl::mathop::+ {*}$list]) / [llength $list]}]]
  }
  set rank_of [dict create]
  foreach entry [lsort -real -index 1 $places] {
    dict set rank_of [lindex $entry 0] [dict size $rank_of]
  }
  set keyed [lmap entry $keyed {linsert $entry 0 [dict get $rank_of [lindex $entry 3]]}]
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend order [lindex $entry 3]
  }
  return $order
}

proc band_order {band} {
  global strip_width
  set strips [dict create]
  foreach flop $band {
    dict lappend strips [expr {[lindex $flop 1] / $strip_width}] $flop
  }
  set out {}
  set back {}
  foreach strip [lsort -integer [dict keys $strips]] {
    set flops [lsort -integer -decreasing -index 2 [dict get $strips $strip]]
    set half [expr {([llength $flops] + 1) / 2}]
    lappend out {*}[part_order [lrange $flops 0 [expr {$half - 1}]] east]
    set back [concat [part_order [lrange $flops $half end] west] $back]
  }
  return [concat $out $back]
}

set chains {}
foreach entry $chain_pins {
  lassign $entry chain clock band bands
  set domain [lsort -integer -decreasing -index 2 [dict get $flops $clock]]
  set per_band [expr {([llength $domain] + $bands - 1) / $bands}]
  set order [band_order [lrange $domain [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]]

  # A chain never ends on a synchroniser's first stage, whose output would
  # then reach scan_out. The last flop that is not one takes the end.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [regexp {sync.*stage1} [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  lappend chains $chain $order
}

# Stitching
# SDFH has QN alone, so each flop passes its neighbour the inverse of what it
# holds, and a chain of odd length inverts from scan_in to scan_out.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set list_file [open $::env(BUILD)/scan_chains.txt w]
puts $list_file "# chain flops scan_in scan_out inverts"
puts $list_file "# then, for each chain from scan_in, one flop a line with its inversion from scan_in"
foreach {chain order} $chains {

  # Input buffer beside the scan_in pin, which has no load before stitching
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $port connect $port_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $port_net
  set net [odb::dbNet_create $block scan_in_net_$chain]
  [$buffer findITerm Y] connect $net
  set pin [$port getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Flops in order
  set lines {}
  set inverted 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    lappend lines "[$inst getName] $inverted"
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_qn_[$inst getId]]
      $output connect $net
    }
    set inverted [expr {1 - $inverted}]
  }

  # The port buffer of scan_out leaves its tie cell for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver_input ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_input [[$iterm getInst] findITerm A]
    }
  }
  if {$driver_input eq ""} {
    utl::error FDP 3 "scan_out\[$chain\] has no port buffer"
  }
  set tie_net [$driver_input getNet]
  $driver_input disconnect
  $driver_input connect $net

  set tie_loads 0
  foreach iterm [$tie_net getITerms] {
    incr tie_loads [$iterm isInputSignal]
  }
  if {$tie_loads == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }

  puts $list_file "chain $chain [llength $order] scan_in\[$chain\] scan_out\[$chain\] $inverted"
  puts $list_file [join $lines "\n"]
  utl::report "Chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\], ending on [[lindex $order end] getName]"
}
close $list_file

# Repair
# The chains' wires load every QN, and each chain crosses the die twice
# between the west edge and the centre region.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {120 60}
check_placement -verbose
global_connect

write_db $::env(BUILD)/chains.odb
