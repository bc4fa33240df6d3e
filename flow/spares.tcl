# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clusters by unit
# Each entry gives a name, the instance name prefixes of the unit, how many clusters it gets, and the clock
# that its spare flops and clock gate belong to. Units with more than one cluster are cut into strips of equal
# cell count along x. Names are matched with their escapes removed.
set clusters {
  lane0       {g_lane[0].}                   1 clk
  lane1       {g_lane[1].}                   1 clk
  lane2       {g_lane[2].}                   1 clk
  lane3       {g_lane[3].}                   1 clk
  accumulator {u_row_accum.}                 1 clk
  sequencer   {u_tile_seq. u_scoreboard.}    1 clk
  reducer     {u_reducer.}                   3 clk
  ingress     {u_ingress.}                   1 clk
  activation  {u_act_loader.}                2 clk
  apb         {u_apb_regs.}                  1 pclk
}

# Cells of one cluster
# Gates are listed as master and input pins. Every input is tied low.
set gates {
  inv   INVx1_ASAP7_75t_L   {A}              2
  inv4  INVx4_ASAP7_75t_L   {A}              1
  buf   BUFx2_ASAP7_75t_L   {A}              2
  nand2 NAND2x1_ASAP7_75t_L {A B}            2
  nor2  NOR2x1_ASAP7_75t_L  {A B}            2
  aoi22 AOI22x1_ASAP7_75t_L {A1 A2 B1 B2}    1
  oai22 OAI22x1_ASAP7_75t_L {A1 A2 B1 B2}    1
  icg   ICGx1_ASAP7_75t_L   {ENA SE}         1
}
set flop_master SDFHx1_ASAP7_75t_L
set flops_per_cluster 2
set tie_master TIELOx1_ASAP7_75t_L

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc new_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "no master $master_name for the spare cells"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort the placed cells into units
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {cluster prefixes count clock} $clusters {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        dict lappend unit_cells $cluster $inst
        break
      }
    }
  }
}

# Find each cluster's anchor
# A unit with one cluster takes the median of its cells, so that a few far cells do not pull the anchor
# into another unit. A unit with more clusters starts from strips of equal count along x, and its cells
# then go to the nearest anchor for a few rounds.
proc nearest {x y points} {
  set best 0
  set best_distance -1
  set index 0
  foreach point $points {
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

set anchors {}
foreach {cluster prefixes count clock} $clusters {
  if {![dict exists $unit_cells $cluster]} {
    utl::error FLW 961 "no placed cells match the spare cluster $cluster"
  }
  set located [lsort -integer -index 0 [lmap inst [dict get $unit_cells $cluster] {center $inst}]]
  set strip [expr {int(ceil([llength $located] / double($count)))}]
  set groups {}
  for {set part 0} {$part < $count} {incr part} {
    lappend groups [lrange $located [expr {$part * $strip}] [expr {($part + 1) * $strip - 1}]]
  }
  set points {}
  for {set round 0} {$round < 8} {incr round} {
    set points [lmap members $groups point [expr {$round ? $points : [lrepeat $count {}]}] {
      if {[llength $members] == 0} {
        set point
      } else {
        list [median [lmap item $members {lindex $item 0}]] [median [lmap item $members {lindex $item 1}]]
      }
    }]
    if {$count == 1} {
      break
    }
    set groups [lrepeat $count {}]
    foreach item $located {
      set part [lindex [nearest {*}$item $points] 0]
      lset groups $part [concat [lindex $groups $part] [list $item]]
    }
  }
  for {set part 0} {$part < $count} {incr part} {
    set name [expr {$count > 1 ? "$cluster$part" : $cluster}]
    lappend anchors [list $name {*}[lindex $points $part] $clock]
  }
  dict set unit_points $cluster $located
}

# Measure how far each unit's cells lie from the nearest cluster of any unit
set anchor_points [lmap anchor $anchors {lrange $anchor 1 2}]
set reach_lines {}
foreach {cluster prefixes count clock} $clusters {
  set distances [lsort -real [lmap item [dict get $unit_points $cluster] {
    expr {[lindex [nearest {*}$item $anchor_points] 1] / double($dbu)}
  }]]
  set reach [lindex $distances [expr {int(0.9 * ([llength $distances] - 1))}]]
  lappend reach_lines [format "unit %-12s cells %5d  90%% within %6.2f um of a cluster" $cluster [llength $distances] $reach]
}

# Build and place the clusters
# The cells start in a small block around the anchor, and detailed placement makes it legal. Gates are
# kept from the resizer. The flops are left free, because the tree builder must connect their clock pins;
# they have no timing paths, so repair has nothing to change on them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {int(1.08 * $dbu)}]
set spare_count 0
set report_lines {}
foreach anchor $anchors {
  lassign $anchor name anchor_x anchor_y clock
  set clock_net [[$block findBTerm $clock] getNet]
  set tie [new_inst $tie_master spare_${name}_tie $anchor_x $anchor_y]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set kept [list $tie]

  set slot 1
  foreach {kind master pins number} $gates {
    for {set index 0} {$index < $number} {incr index} {
      set x [expr {$anchor_x + ($slot % 4) * $step}]
      set y [expr {$anchor_y + ($slot / 4) * $row_height}]
      set inst [new_inst $master spare_${name}_${kind}_$index $x $y]
      foreach pin $pins {
        [$inst findITerm $pin] connect $tie_net
      }
      if {$kind eq "icg"} {
        [$inst findITerm CLK] connect $clock_net
      }
      lappend kept $inst
      incr slot
      incr spare_count
    }
  }
  for {set index 0} {$index < $flops_per_cluster} {incr index} {
    set x [expr {$anchor_x + ($slot % 4) * $step}]
    set y [expr {$anchor_y + ($slot / 4) * $row_height}]
    set inst [new_inst $flop_master spare_${name}_flop_$index $x $y]
    foreach pin {D SE SI} {
      [$inst findITerm $pin] connect $tie_net
    }
    [$inst findITerm CLK] connect $clock_net
    incr slot
    incr spare_count
  }

  # Keep the gates and the tie net from the resizer, once all is connected
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend report_lines [format "cluster %-12s clock %-4s anchor %8.2f %8.2f um" \
    $name $clock [expr {$anchor_x / double($dbu)}] [expr {$anchor_y / double($dbu)}]]
}
global_connect
lappend report_lines {*}$reach_lines

# Write the plan of the clusters
file mkdir [file dirname $::env(SPARE_CELL_REPORT)]
set report [open $::env(SPARE_CELL_REPORT).plan w]
puts $report [join $report_lines "\n"]
close $report
puts [join $report_lines "\n"]
utl::info FLW 962 "placed $spare_count spare cells in [llength $anchors] clusters"
