# ----------------------------------------------------------------------------
# chains.tcl : scan chains stitched by location
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/place.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}

# Order
# The scan pins sit at the west end of the north edge, so the chains take
# four bands of equal count from north to south. Each chain runs east through
# the upper half of its band and back west through the lower half, so that
# both of its ends lie at the west edge. Within a half band the flops go
# clock gate by clock gate, each group column by column. Ordered by place
# alone, neighbours behind different gates sat up to 60 ps apart on the
# tree, and 6,618 scan inputs took a hold cell.
set chain_count 4
set column_width [expr {round(2.16 * $units)}]
set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set order {}
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {east west} {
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
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lappend order [lindex $entry 3]
    }
  }
  lappend chains $order
}

# A chain never ends on a synchroniser's first stage, whose output would then
# leave the slice. The slice has none today, and this keeps it so.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {[string match *sync* [[lindex $order end] getName]]} {
    lset chains $chain [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
}

# Stitching
# SDFH has QN alone, so each flop passes its neighbour the inverse of what it
# holds, and a chain of odd length inverts from scan_in to scan_out.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set list_file [open $::env(BUILD)/scan_chains.txt w]
puts $list_file "# chain flops scan_in scan_out inverts"
puts $list_file "# then, for each chain from scan_in, one flop a line with its inversion from scan_in"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Input buffer beside the scan_in pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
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
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_input [[$iterm getInst] findITerm A]
    }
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
  utl::report "Chain $chain: [llength $order] flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
close $list_file

# Repair
# The chain's wires load every QN, and its ends cross up to a band's height
# to the pins.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_db $::env(BUILD)/chains.odb
