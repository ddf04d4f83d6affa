# ----------------------------------------------------------------------------
# macro_placement.tcl : places one macro with its keep-outs
# ----------------------------------------------------------------------------

# The one instance of a master whose name matches a pattern
proc macro_named {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern, one expected"
  }
  return [lindex $found 0]
}

# Places the macro on the site grid, fixes it, and keeps cells off it: a hard
# halo all round, and along the side of its pins a strip that only global
# placement keeps clear. Repair and hold buffers are legalised into the strip
# later, next to the pins that need them.
proc place_macro_at {pattern master x y orientation pin_side halo strip} {
  set inst [macro_named $pattern $master]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

  # Pins on the M4 tracks
  # The SRAMs' signal pins lie on M4, and on a row boundary those of some
  # masters fall half a track pitch between the tracks, where the detailed
  # router finds no access to them (DRT-0255). The macro is raised by the
  # smallest step that puts its pins' centres on the tracks.
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set grid  [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_pitch
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set raise [expr {($track_origin - $centre) % $track_pitch}]
      if {$raise != 0} {
        $inst setPlacementStatus PLACED
        $inst setLocation [[$inst getBBox] xMin] [expr {[[$inst getBBox] yMin] + $raise}]
      }
      break
    }
  }
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  set left   [expr {double([$box xMin]) / $units}]
  set bottom [expr {double([$box yMin]) / $units}]
  set right  [expr {double([$box xMax]) / $units}]
  set top    [expr {double([$box yMax]) / $units}]
  create_blockage -region [inside_core [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
  if {$pin_side eq "east"} {
    create_blockage -region [inside_core [expr {$right + $halo}] $bottom [expr {$right + $halo + $strip}] $top] -soft
  } else {
    create_blockage -region [inside_core [expr {$left - $halo - $strip}] $bottom [expr {$left - $halo}] $top] -soft
  }
}

# A box clipped to the core
proc inside_core {left bottom right top} {
  set core [[ord::get_db_block] getCoreArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list \
    [expr {max($left,   double([$core xMin]) / $units)}] \
    [expr {max($bottom, double([$core yMin]) / $units)}] \
    [expr {min($right,  double([$core xMax]) / $units)}] \
    [expr {min($top,    double([$core yMax]) / $units)}]]
}
