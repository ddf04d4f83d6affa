# ----------------------------------------------------------------------------
# cell_growth.tcl : standard cells of a database by the stage that added them
# ----------------------------------------------------------------------------
# Run with openroad; DATABASE names the database. Cells are classed by the
# names that each stage gives the cells it adds. Taps, fill and macros are
# left out.

read_db $::env(DATABASE)

set classes {
  {clock   {^(clkbuf|clkload|delaybuf|registers_delay|slices_delay|stage[0-9]_delay|gate_delay|sram_clock|slice_clock|stage_clock|cts)}}
  {hold    {^hold}}
  {bus     {^bus_repeater_}}
  {ports   {^(input|output)[0-9]+$}}
  {scan    {^scan_in_buffer_}}
  {repair  {^(place|wire|split|rebuffer|load_slew|max_cap|max_length|fanout|gain|sizeup)[0-9_]}}
}
set counts [dict create]
foreach entry $classes {
  dict set counts [lindex $entry 0] 0
}
dict set counts synthesis 0
set total 0

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  regsub {^.*[./]} [string map {\\ {}} [$inst getName]] {} name
  set class synthesis
  foreach entry $classes {
    if {[regexp [lindex $entry 1] $name]} {
      set class [lindex $entry 0]
      break
    }
  }
  dict incr counts $class
  incr total
}

puts [format "%-12s %8s" Class Cells]
dict for {class count} $counts {
  puts [format "%-12s %8d" $class $count]
}
puts [format "%-12s %8d" total $total]
