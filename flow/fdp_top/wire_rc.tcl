# ----------------------------------------------------------------------------
# wire_rc.tcl : top signal wire estimate before routing
# ----------------------------------------------------------------------------
# The platform's signal estimate, 32 ohm/um, is that of M2 and M3. The top's
# long nets run on M4 to M7 (12 to 20 ohm/um), and on the platform's figure
# repair spaced a repeater every 25 to 40 um along each of them, 72,826 in
# all. Placement and repair use the average of those four layers instead, and
# the global route stage repairs again on the routed layers.
set_wire_rc -signal -layers {M4 M5 M6 M7}
