# ----------------------------------------------------------------------------
# stages.tcl : configuration stages placed beside their slices
# ----------------------------------------------------------------------------
# A stage feeds its slice within the slice's input budget, and the placer
# leaves it between the master and the slice. Its cells are therefore put in
# rows of the north corridor over the slice's cfg_ pins and fixed there,
# before global placement. The placer's own regions diverged here (GPL-0304).

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width [[lindex [$block getRows] 0] getSpacing]

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "fdp_slice"} {
    continue
  }
  set slice_name [string map {\\ {}} [$slice getName]]
  regsub {u_slice$} $slice_name u_cfg_stage. prefix

  # Region over the slice's cfg_ pins
  set x_min 1e12
  set x_max -1e12
  foreach iterm [$slice getITerms] {
    if {[string match cfg_* [[$iterm getMTerm] getName]]} {
      set x_min [expr {min($x_min, [[$iterm getBBox] xMin])}]
      set x_max [expr {max($x_max, [[$iterm getBBox] xMax])}]
    }
  }
  set core   [$block getCoreArea]
  set left   [expr {max($x_min - 8 * $units, [$core xMin])}]
  set right  [expr {min($x_max + 8 * $units, [$core xMax])}]
  set bottom [[$slice getBBox] yMax]
  set top    [expr {$bottom + 20 * $units}]

  # Cells of the stage, widest first
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend cells [list [[$inst getMaster] getWidth] $inst]
    }
  }
  set cells [lsort -integer -decreasing -index 0 $cells]

  # Fixed cells already in the region, such as taps
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && [$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Rows bottom up, cells left to right on the site grid
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMax] > $left && [$box xMin] < $right} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set placed 0
  foreach entry $rows {
    lassign $entry y row
    set origin [lindex [$row getOrigin] 0]
    set x [expr {$origin + int(ceil(double(max($left, $origin) - $origin) / $site_width)) * $site_width}]
    set height [[$row getBBox] dy]
    while {$placed < [llength $cells]} {
      lassign [lindex $cells $placed] width inst
      if {$x + $width > min($right, [[$row getBBox] xMax])} {
        break
      }
      set clash 0
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x + $width > $bx0 && $y < $by1 && $y + $height > $by0} {
          set clash 1
          set x [expr {$origin + int(ceil(double($bx1 - $origin) / $site_width)) * $site_width}]
          break
        }
      }
      if {$clash} {
        continue
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width}]
      incr placed
    }
  }
  if {$placed < [llength $cells]} {
    utl::error FDP 1 "$slice_name: only $placed of [llength $cells] stage cells fit beside the slice"
  }
  utl::report "$slice_name: $placed stage cells fixed over its cfg_ pins"
}
