# SRAM clock gate placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the clock gate that drives a macro's clock pin
proc macro_clock_gate {macro} {
  set net [[$macro findITerm clk] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "SRAM [$macro getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 941 "the clock of SRAM [$macro getName] comes from no clock gate"
}

# Collect the boxes that a gate must not overlap
# No row reaches into a macro's halo, so only placed cells and the macros themselves count.
set blocked {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Size the gates for the macro clock pin
# The pin loads its gate with about 25 fF. An ICGx1 took 150 ps and a 313 ps slew to drive it at SS, so each
# gate is swapped to the x4 size, which the synthesis leaves to the layout.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
if {$gate_master eq "NULL"} {
  utl::error FLW 945 "no ICGx4_ASAP7_75t_L master"
}

# Place each gate on the free site nearest its macro's clock pin
# Rows are tried in order of distance from the pin, and in each row the sites outward from the pin's x, so the
# gate lands beside the pin, at the edge of the macro's halo. The gate is then fixed for the placer and the legalizer.
set gate_count 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getType] ne "BLOCK"} {
    continue
  }
  set gate [macro_clock_gate $macro]
  $gate swapMaster $gate_master
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set reach [expr {30 * $dbu}]
  set near {}
  foreach box $blocked {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $pin_x + $reach && $pin_x - $reach < $bx1 && $by0 < $pin_y + $reach && $pin_y - $reach < $by1} {
      lappend near $box
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
    lappend rows [list $distance $row]
  }
  set best {}
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item row_distance row
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      break
    }
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$row_box yMin]
    set first [expr {[$row_box xMin] + (($pin_x - [$row_box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$first - $step * $site_width}] [expr {$first + $step * $site_width}]] {
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          continue
        }
        if {[overlaps $x $y [expr {$x + $width}] [expr {$y + $height}] $near]} {
          continue
        }
        set distance [expr {abs($x + $width / 2 - $pin_x) + $row_distance}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y [$row getOrient]]
        }
      }
      if {$best ne "" && $step * $site_width > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 942 "no free site for the clock gate of [$macro getName]"
  }
  lassign $best distance x y orient
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend blocked [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  incr gate_count
  utl::info FLW 943 [format "placed %s %.2f um from the clock pin of %s" [$gate getName] \
    [expr {$distance / double($dbu)}] [$macro getName]]
}
utl::info FLW 944 "placed $gate_count SRAM clock gates"
