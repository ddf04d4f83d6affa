# ----------------------------------------------------------------------------
# sram_clocks.tcl : SRAM clock pins on the register tree
# ----------------------------------------------------------------------------
# Sourced by a tree stage once the register tree stands, with the SRAM clock
# pins that it took off the clock port's net in sram_clocks.

source $::env(FLOW_DIR)/$::env(LEVEL)/plan.tcl

# Leaf nets of ungated registers
set leaf_nets {}
set pending [list $clock_port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] && [[$inst findITerm A] getNet] eq $net} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [lsearch -exact $leaf_nets $net] < 0} {
        lappend leaf_nets $net
      }
    }
  }
}

# One buffer a macro, beside its pins
# Hung directly on the leaf net nearest its pins, the credit table's clock
# pins were reached across the macro's halo with 95 ps of wire delay and a
# 215 ps slew, and missed hold by 40 ps at FF. Each macro gets a buffer of
# the leaf buffer's master just outside its halo, driven from the net ahead
# of that leaf buffer, so that it is clocked with the leaf's registers.
set units [$block getDbUnitsPerMicron]
set macro_pins [dict create]
foreach pin $sram_clocks {
  dict lappend macro_pins [[$pin getInst] getName] $pin
}
set sram_buffer_count 0
dict for {name pins} $macro_pins {
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set best ""
  foreach leaf $leaf_nets {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set box [$driver getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set leaf_buffer $driver
        }
      }
    }
  }

  set master [$leaf_buffer getMaster]
  set buffer [odb::dbInst_create $block $master sram_clock_buffer_$sram_buffer_count]
  set net [odb::dbNet_create $block sram_clock_net_$sram_buffer_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  set macro_box [[[lindex $pins 0] getInst] getBBox]
  set gap [expr {round(($macro_halo + 0.5) * $units)}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  incr sram_buffer_count
  utl::report "$name: [llength $pins] clock pins on [$buffer getName], beside [$leaf_buffer getName]"
}
