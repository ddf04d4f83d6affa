# ----------------------------------------------------------------------------
# fdp_slice_shift.sdc : slice constraints in scan shift mode
# ----------------------------------------------------------------------------

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]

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

source [file join [file dirname [info script]] fdp_slice_common.sdc]

# Scan enable port
# The port still reaches the clock gates' SE pins. It is steady through a
# shift and changes only for capture, so it is bounded by the shift period
# and its hold is not checked.
set_input_delay -clock clk 0 [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
