# ----------------------------------------------------------------------------
# repeater_pitch.tcl : corridor repeater delay and slew by cell and pitch
# ----------------------------------------------------------------------------
# Run with OpenSTA: sta -no_splash -exit scripts/repeater_pitch.tcl
# A chain of eight repeaters on straight wires of one layer, at SS with the
# 5% late derate, and at FF for the early delay. Each wire is a ladder of ten
# RC sections with the platform's layer figures, which the flow also uses.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/repeater_pitch"}]
file mkdir $out_dir

# Layer figures: kohm and fF per um
set layers {
  M4 0.0203083 0.189434
  M5 0.0193005 0.171593
  M6 0.0118619 0.176146
  M7 0.0125311 0.147030
}
set cells   {BUFx4f BUFx6f BUFx12f}
set pitches {60 80 100 120}
set stages  8
set sections 10

# Chain netlist
proc write_chain {file cell} {
  global stages
  set f [open $file w]
  puts $f "module chain (in, out);"
  puts $f "  input in;"
  puts $f "  output out;"
  for {set i 0} {$i <= $stages} {incr i} {
    puts $f "  wire n$i;"
  }
  puts $f "  assign n0 = in;"
  for {set i 0} {$i < $stages} {incr i} {
    set j [expr {$i + 1}]
    puts $f "  ${cell}_ASAP7_75t_L r$i (.A(n$i), .Y(n$j));"
  }
  puts $f "  assign out = n$stages;"
  puts $f "endmodule"
  close $f
}

# Parasitics of every wire between two repeaters
proc write_spef {file length r_um c_um} {
  global stages sections
  set f [open $file w]
  puts $f "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"chain\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
  set r [expr {$r_um * $length / $sections}]
  set c [expr {$c_um * $length / $sections}]
  for {set i 1} {$i < $stages} {incr i} {
    set driver "r[expr {$i - 1}]:Y"
    set load   "r$i:A"
    puts $f "*D_NET n$i [expr {$c * $sections}]\n*CONN\n*I $driver O\n*I $load I"
    puts $f "*CAP"
    for {set k 1} {$k <= $sections} {incr k} {
      puts $f "$k n$i:$k $c"
    }
    puts $f "*RES"
    puts $f "1 $driver n$i:1 [expr {$r / 2}]"
    for {set k 1} {$k < $sections} {incr k} {
      puts $f "[expr {$k + 1}] n$i:$k n$i:[expr {$k + 1}] $r"
    }
    puts $f "[expr {$sections + 1}] n$i:$sections $load [expr {$r / 2}]"
    puts $f "*END\n"
  }
  close $f
}

set results [open $out_dir/repeater_pitch.txt w]
puts $results [format "%-8s %-6s %6s %10s %10s %10s %10s" Cell Layer Pitch "SS ps" "SS ps/mm" "Slew ps" "FF ps"]
define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_LVT_${corner}_nldm_220122.lib.gz
}

# Arrival and slew at a pin of the chain, read from the path report
proc pin_figures {report pin} {
  foreach line [split $report \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+[\^v]\s+(\S+)} $line -> slew delay arrival name] && $name eq $pin} {
      return [list $arrival $slew]
    }
  }
  error "pin $pin not in the report"
}

foreach cell $cells {
  write_chain $out_dir/$cell.v $cell
  read_verilog $out_dir/$cell.v
  link_design chain
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
  set_input_transition 40 [get_ports in]
  set_load 1 [get_ports out]
  foreach {layer r_um c_um} $layers {
    foreach pitch $pitches {
      write_spef $out_dir/${cell}_${layer}_$pitch.spef $pitch $r_um $c_um
      read_spef $out_dir/${cell}_${layer}_$pitch.spef
      set row {}
      foreach {corner min_max} {SS max FF min} {
        sta::redirect_string_begin
        report_checks -unconstrained -path_delay $min_max -corner $corner -from [get_ports in] -to [get_ports out] -fields {slew input_pins} -digits 2
        set report [sta::redirect_string_end]
        lassign [pin_figures $report r3/A] arrival_in slew_in
        lassign [pin_figures $report r4/A] arrival_out slew_out
        lappend row [expr {$arrival_out - $arrival_in}] $slew_out
      }
      lassign $row ss slew ff
      puts $results [format "%-8s %-6s %6d %10.1f %10.1f %10.1f %10.1f" $cell $layer $pitch $ss [expr {1000.0 * $ss / $pitch}] $slew $ff]
    }
  }
}
close $results
