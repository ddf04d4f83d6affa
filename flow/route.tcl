# ----------------------------------------------------------------------------
# route.tcl : detailed route of a level
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/global_route.odb

# Route
# Signals follow their global routes on M2 up to the level's top layer, as
# the database holds them from global routing, and reach the cells' pins on
# M1. The rounds are bounded, so that a congested corner ends the stage with
# its markers counted in the report rather than running on.
detailed_route \
  -droute_end_iter      30 \
  -output_drc           $::env(BUILD)/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1

# Antennas on the final wires
check_antennas -report_file $::env(BUILD)/reports/route_antennas.rpt

write_db $::env(BUILD)/route.odb
