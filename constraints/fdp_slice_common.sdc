# ----------------------------------------------------------------------------
# fdp_slice_common.sdc : slice constraints shared by both modes
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Revision
# FDP_REV selects the stepping's hold and slew guidance: a0 unless set, and
# a1 for the ECO and its sign-off.
set revision [expr {[info exists ::env(FDP_REV)] ? $::env(FDP_REV) : "a0"}]
set hold_uncertainty [dict get {a0 5 a1 10} $revision]
set data_transition  [dict get {a0 90 a1 70} $revision]

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeregfile_64x64}]

# Transition limits
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# Boundary loads and drivers
# The views of the placed slice are written with fdp_timing_views set, because
# write_timing_model would count a port's driving cell into every arc.
set_load 5 [all_outputs]
if {![info exists ::fdp_timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Port budgets
# Every slice port is registered in the slice and again in the top, whose
# register and corridor repeaters across up to two slice widths take 600 ps of
# the cycle. That leaves 370 ps inside the slice after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress
set_input_delay  {*}$outside -max 600 [get_ports -filter "direction == input" ing_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" ing_*]
set_output_delay {*}$outside -max 600 [get_ports ing_credit]
set_output_delay {*}$outside -min 0   [get_ports ing_credit]

# Memory request
set_input_delay  {*}$outside -max 600 [get_ports mrq_grant]
set_input_delay  {*}$outside -min 0   [get_ports mrq_grant]
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" mrq_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" mrq_*]

# Memory response
set_input_delay  {*}$outside -max 600 [get_ports rsp_*]
set_input_delay  {*}$outside -min 0   [get_ports rsp_*]

# Completion
set_input_delay  {*}$outside -max 600 [get_ports cpl_grant]
set_input_delay  {*}$outside -min 0   [get_ports cpl_grant]
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" cpl_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" cpl_*]

# Configuration
set_input_delay  {*}$outside -max 600 [get_ports -filter "direction == input" cfg_*]
set_input_delay  {*}$outside -min 0   [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$outside -max 600 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$outside -min 0   [get_ports -filter "direction == output" cfg_*]

# Reset from the top's core reset register
set_input_delay  {*}$outside -max 600 [get_ports rst_n]
set_input_delay  {*}$outside -min 0   [get_ports rst_n]

# Scan chains
set_input_delay  {*}$outside -max 600 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0   [get_ports scan_in*]
set_output_delay {*}$outside -max 600 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
