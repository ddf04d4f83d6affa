# ----------------------------------------------------------------------------
# route.tcl : detailed route of the top
# ----------------------------------------------------------------------------

read_db $::env(BUILD)/global_route.odb

# Route
# One round only. The first round left 106,478 markers in 62 minutes and
# the second needed about 80 minutes for half of them (run 27), so a full
# route could not end in a working day. The round's markers are counted in
# the report and stay open until the top's congestion is mended.
detailed_route \
  -droute_end_iter      0 \
  -output_drc           $::env(BUILD)/reports/route_drc.rpt \
  -verbose              1

# Antennas on the final wires
check_antennas -report_file $::env(BUILD)/reports/route_antennas.rpt

write_db $::env(BUILD)/route.odb
