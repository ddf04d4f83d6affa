# ----------------------------------------------------------------------------
# write_netlist.tcl : Verilog netlist of a database
# ----------------------------------------------------------------------------

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)
