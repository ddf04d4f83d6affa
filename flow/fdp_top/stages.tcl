# ----------------------------------------------------------------------------
# stages.tcl : cells that the top places by hand
# ----------------------------------------------------------------------------
# Each slice's configuration stage feeds the slice within its input budget,
# and the master must reach the stages of both end slices in one cycle. The
# placer leaves both wherever the wire length is flat, which is near the APB
# pins, so their cells are put on free sites of the north-corridor rows and
# fixed, before global placement: each stage over its slice's cfg_ pins and
# the master at the middle of the die. The placer's own regions diverged here
# (GPL-0304).

source $::env(FLOW_DIR)/fdp_top/plan.tcl

set block [ord::get_db_block]
set site_width [[lindex [$block getRows] 0] getSpacing]

# Cells whose names start with prefix, fixed on free sites inside a box given
# in database units
proc place_fixed {prefix left bottom right top} {
  global block site_width

  # Cells, widest first
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      lappend cells [list [[$inst getMaster] getWidth] $inst]
    }
  }
  set cells [lsort -integer -decreasing -index 0 $cells]

  # Cells already placed in the box, such as taps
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
  set placed 0
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry y row
    set origin [lindex [$row getOrigin] 0]
    set end    [expr {min($right, [[$row getBBox] xMax])}]
    set height [[$row getBBox] dy]
    set x [expr {$origin + int(ceil(double(max($left, $origin) - $origin) / $site_width)) * $site_width}]
    while {$placed < [llength $cells]} {
      lassign [lindex $cells $placed] width inst
      if {$x + $width > $end} {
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
    utl::error FDP 1 "$prefix: only $placed of [llength $cells] cells fit in the box"
  }
  utl::report "$prefix: $placed cells fixed"
}

set core       [$block getCoreArea]
set row_bottom [expr {round(($slice_y + $slice_height + $slice_halo) * $units)}]

# Stages over their slices' cfg_ pins
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "fdp_slice"} {
    continue
  }
  set x_min 1e12
  set x_max -1e12
  foreach iterm [$slice getITerms] {
    if {[string match cfg_* [[$iterm getMTerm] getName]]} {
      set x_min [expr {min($x_min, [[$iterm getBBox] xMin])}]
      set x_max [expr {max($x_max, [[$iterm getBBox] xMax])}]
    }
  }
  regsub {u_slice$} [string map {\\ {}} [$slice getName]] u_cfg_stage. prefix
  place_fixed $prefix \
    [expr {max($x_min - 8 * $units, [$core xMin])}] $row_bottom \
    [expr {min($x_max + 8 * $units, [$core xMax])}] [expr {$row_bottom + 20 * $units}]
}

# Master at the middle, equally far from both end slices
place_fixed u_apb/u_master. \
  [expr {round(($centre_x - 15.0) * $units)}] $row_bottom \
  [expr {round(($centre_x + 15.0) * $units)}] [expr {$row_bottom + 20 * $units}]

# APB slave in the west strip, beside its pins
# The slave's registers that hold an access for the core fed the master in
# the middle, and the placer drew them there, so that each APB input ran
# from the west edge's southern half to the north corridor across S0, where
# the slice leaves the top only M7 (run 33).
place_fixed u_apb/u_slave. \
  [expr {round(($core_left + 1.0) * $units)}] [expr {round(([lindex $apb_region 0] - 2.0) * $units)}] \
  [expr {round(($west_strip - 1.0) * $units)}] [expr {round(([lindex $apb_region 1] + 2.0) * $units)}]

# Core reset synchroniser at the middle of the centre region's height
# Its last stage is the core reset register, and its gate copy closes
# rx_ready and tx_valid on the north edge and mreq_valid and mrsp_ready on
# the south edge, all four within their output budgets and all near the
# middle of the die's width. Beside the APB master in the north corridor the
# gate copy missed the output budget at mreq_valid by 28.5 ps (run 31), so
# the synchroniser stands west of the egress buffer's pin strip, halfway
# between both edges.
set sync_right [expr {$centre_x - $bank_gap / 2 - 33.25 - $macro_halo - $pin_strip - 1.0}]
place_fixed u_core_ctrl.u_core_reset_sync. \
  [expr {round(($sync_right - 12.0) * $units)}] [expr {round(($die_height / 2 - 6.0) * $units)}] \
  [expr {round($sync_right * $units)}] [expr {round(($die_height / 2 + 6.0) * $units)}]

# Corridor repeaters and bus merge gates
source $::env(FLOW_DIR)/fdp_top/buses.tcl
