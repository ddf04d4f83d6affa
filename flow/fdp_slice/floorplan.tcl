# ----------------------------------------------------------------------------
# floorplan.tcl : slice outline, rows, tracks and pins
# ----------------------------------------------------------------------------

source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/fdp_slice/plan.tcl
source $::env(FLOW_DIR)/pins.tcl
read_verilog $::env(BUILD)/synth.v
link_design fdp_slice

# Outline and rows
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site asap7sc7p5t

# Tracks
source $platform/openRoad/make_tracks.tcl

# Tie cells
# Synthesis leaves one tie cell a module, and at the top one of them drove
# 957 inputs with an 11 ns slew. Each load gets a tie cell of its own.
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H

# North edge
spread_pins [concat [ports_named cfg_*] [ports_named {scan_* test_mode}]] north {*}$north_outer
spread_pins [interleaved ing_data cpl_data 0 255] north {*}$north_low
spread_pins [interleaved ing_data cpl_data 256 511] north {*}$north_high
spread_pins [concat [ports_named {ing_valid ing_write ing_unmapped ing_srcid* ing_tag* ing_addr* ing_credit}] \
                    [ports_named {cpl_avail cpl_grant cpl_valid cpl_dstid* cpl_tag* cpl_status* cpl_read rst_n}]] \
  north {*}$north_middle

# Clock at the middle of the north edge
place_pin -pin_name clk -layer M5 -location [list $centre_x $die_height] -force_to_die_boundary

# South edge
spread_pins [interleaved mrq_data rsp_data 0 255] south {*}$south_low
spread_pins [interleaved mrq_data rsp_data 256 511] south {*}$south_high
spread_pins [concat [ports_named {mrq_avail mrq_grant mrq_valid mrq_write mrq_addr* mrq_slot*}] \
                    [ports_named {rsp_valid rsp_err rsp_slot*}]] \
  south {*}$south_middle

write_db $::env(BUILD)/floorplan.odb
