# ----------------------------------------------------------------------------
# fdp_top_common.sdc : top-level constraints shared by both modes
# ----------------------------------------------------------------------------
# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Revision
# FDP_REV selects the stepping's hold and slew guidance: a0 unless set, and
# a1 for the ECO and its sign-off.
set revision [expr {[info exists ::env(FDP_REV)] ? $::env(FDP_REV) : "a0"}]
set hold_uncertainty [dict get {a0 5 a1 10} $revision]
set data_transition  [dict get {a0 90 a1 70} $revision]

# Clock margins
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  $hold_uncertainty [get_clocks {clk pclk}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The egress buffer macros have a typical view only, so they carry twice the
# cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

# Transition limits
set_max_transition $data_transition [current_design]
set_max_transition -clock_path 60 [get_clocks {clk pclk}]

# Boundary loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Port budgets against the mean register clock arrival
source /opt/signoff/sdc.tcl
set outside_core [at_mean_arrival clk]
set outside_apb  [at_mean_arrival pclk]

# Link ingress
set_input_delay  {*}$outside_core -max 400 [get_ports {rx_valid rx_sof rx_data*}]
set_input_delay  {*}$outside_core -min 0   [get_ports {rx_valid rx_sof rx_data*}]
set_output_delay {*}$outside_core -max 400 [get_ports rx_ready]
set_output_delay {*}$outside_core -min 0   [get_ports rx_ready]

# Link egress
set_input_delay  {*}$outside_core -max 400 [get_ports tx_ready]
set_input_delay  {*}$outside_core -min 0   [get_ports tx_ready]
set_output_delay {*}$outside_core -max 400 [get_ports {tx_valid tx_sof tx_data*}]
set_output_delay {*}$outside_core -min 0   [get_ports {tx_valid tx_sof tx_data*}]

# Memory request
set_input_delay  {*}$outside_core -max 450 [get_ports mreq_ready]
set_input_delay  {*}$outside_core -min 0   [get_ports mreq_ready]
set_output_delay {*}$outside_core -max 450 [get_ports -filter "direction == output" mreq_*]
set_output_delay {*}$outside_core -min 0   [get_ports -filter "direction == output" mreq_*]

# Memory response
set_input_delay  {*}$outside_core -max 450 [get_ports -filter "direction == input" mrsp_*]
set_input_delay  {*}$outside_core -min 0   [get_ports -filter "direction == input" mrsp_*]
set_output_delay {*}$outside_core -max 450 [get_ports mrsp_ready]
set_output_delay {*}$outside_core -min 0   [get_ports mrsp_ready]

# APB
set_input_delay  {*}$outside_apb -max 5000 [get_ports -filter "direction == input" apb_*]
set_input_delay  {*}$outside_apb -min 0    [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$outside_apb -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$outside_apb -min 0    [get_ports -filter "direction == output" apb_*]

# APB handshake
# The request and its data cross from pclk to clk, and the acknowledge and read
# data back, through two-flop synchronisers on the flags while the data is held
# stable. Each direction is bounded to one core cycle so that the data settles
# before the synchronised flag, and hold is not checked between the clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
