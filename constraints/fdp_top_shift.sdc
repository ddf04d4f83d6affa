# ----------------------------------------------------------------------------
# fdp_top_shift.sdc : top-level constraints in scan shift mode
# ----------------------------------------------------------------------------

# Shift clocks
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Test mode
# Shift holds the test enable high
set_case_analysis 1 [get_ports test_mode]

# Scan enable
# Shift holds scan_en high on the scan flops' SE pins and not at the port,
# because OpenSTA passes no clock edge through an ICG whose SE pin is held at
# 1, which would leave every gated register without a clock. A netlist from
# before scan insertion has no scan flops, and nothing is held there.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}

source [file join [file dirname [info script]] fdp_top_common.sdc]

# Reset inputs
# With test_mode high the synchronisers are bypassed and each reset pin drives
# its domain's reset logic directly. The pins stay asynchronous to the tester's
# clocks, so they are bounded by half the shift period and hold is not checked.
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# With test_mode high, presetn reaches apb_pready through the synchroniser's
# bypass. The tester holds the APB reset steady through a whole test, so that
# path is bounded by the shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]

# Scan enable port
# The port still reaches the clock gates' SE pins. It is steady through a
# shift and changes only for capture, so it is bounded by the shift period
# and its hold is not checked.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# Scan ports
# Chains 0 to 18 shift on clk and chain 19 on pclk. The tester keeps half the
# shift period on each side.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay  {*}$outside_core -max 5000 [get_ports $core_scan_in]
set_input_delay  {*}$outside_core -min 0    [get_ports $core_scan_in]
set_output_delay {*}$outside_core -max 5000 [get_ports $core_scan_out]
set_output_delay {*}$outside_core -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$outside_apb  -max 5000 [get_ports {scan_in[19]}]
set_input_delay  {*}$outside_apb  -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$outside_apb  -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$outside_apb  -min 0    [get_ports {scan_out[19]}]
