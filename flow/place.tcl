# ----------------------------------------------------------------------------
# place.tcl : setup repair and legal placement
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/global.odb
source $::env(FLOW_DIR)/libraries.tcl
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# Level's own wire estimate
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/wire_rc.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/wire_rc.tcl
}

# Port buffers beside their pins
# Repair leaves a net that reaches a port alone, so a port buffer that global
# placement left far from its pin misses the slew limit there. Each one is
# moved beside its pin, and the wire behind it is repaired with the rest.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
}
estimate_parasitics -placement

# Setup
# The effort is bounded by the worst half of the failing endpoints, since the
# clock tree and routing move the rest again.
repair_timing -setup -skip_last_gasp -repair_tns 50

# Slew and capacitance of the nets that setup repair loaded
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Supplies of the cells that repair added
global_connect

write_db $::env(BUILD)/place.odb
