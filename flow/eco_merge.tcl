# ----------------------------------------------------------------------------
# eco_merge.tcl : ECO wires merged into the placed level
# ----------------------------------------------------------------------------
# The routed nets of eco_route.def, with any via that the router made,
# replace their unrouted entries in eco_place.def, and the merged DEF is
# the routed database. The kept nets are listed there without wires, since
# their wires are special, and keep their entries of eco_place.def.

proc def_sections {path} {
  set vias [dict create]
  set nets [dict create]
  set file [open $path]
  set section ""
  set name ""
  set entry ""
  while {[gets $file line] >= 0} {
    if {[regexp {^(VIAS|NETS) \d+ ;} $line -> section]} {
      continue
    }
    if {[regexp {^END (VIAS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set entry ""
    }
    append entry $line \n
    if {[regexp {;\s*$} $line]} {
      dict set [expr {$section eq "VIAS" ? "vias" : "nets"}] $name $entry
      set name ""
    }
  }
  close $file
  return [list $vias $nets]
}

lassign [def_sections $::env(BUILD)/eco_route.def] routed_vias routed_nets

# Merged DEF
set input  [open $::env(BUILD)/eco_place.def]
set output [open $::env(BUILD)/eco_merged.def w]
set section ""
set name ""
set swap 0
set replaced 0
set new_vias {}
while {[gets $input line] >= 0} {
  if {[regexp {^VIAS (\d+) ;} $line -> count]} {
    set section VIAS
    set own_vias {}
    set held_lines {}
    continue
  }
  if {$section eq "VIAS"} {
    if {[regexp {^END VIAS} $line]} {
      dict for {via text} $routed_vias {
        if {$via ni $own_vias} {
          lappend new_vias $via
          lappend held_lines [string trimright $text \n]
        }
      }
      puts $output "VIAS [expr {$count + [llength $new_vias]}] ;"
      puts $output [join $held_lines \n]
      puts $output $line
      set section ""
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> via]} {
      lappend own_vias $via
    }
    lappend held_lines $line
    continue
  }
  if {[regexp {^NETS \d+ ;} $line]} {
    set section NETS
  } elseif {[regexp {^END NETS} $line]} {
    set section ""
  } elseif {$section eq "NETS"} {
    if {$name eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set swap [expr {[dict exists $routed_nets $name] && [string match "*+ ROUTED*" [dict get $routed_nets $name]]}]
    }
    if {!$swap} {
      puts $output $line
    }
    if {[regexp {;\s*$} $line]} {
      if {$swap} {
        puts -nonewline $output [dict get $routed_nets $name]
        incr replaced
      }
      set name ""
    }
    continue
  }
  puts $output $line
}
close $input
close $output
puts "Merged $replaced nets and [llength $new_vias] new vias"

# Routed database
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(BUILD)/eco_merged.def
check_placement -verbose

# Supplies
# A database read from DEF has no global connection rules, so the final
# stage's fillers were left off both rails (663,608 pins, run 41). The
# rules of the power grid stage are set again here.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(BUILD)/route.odb
