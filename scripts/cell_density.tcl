# Standard-cell density of a placed design

if {![info exists ::env(DENSITY_DEF)] || ![file readable $::env(DENSITY_DEF)]} {
  puts "density: FAIL DENSITY_DEF must name a readable DEF"
  exit 1
}
set bin_size 10.8
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Read the layout
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DENSITY_DEF)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] / $dbu}]
set y0 [expr {[$core yMin] / $dbu}]
set columns [expr {int(ceil([$core dx] / $dbu / $bin_size))}]
set rows [expr {int(ceil([$core dy] / $dbu / $bin_size))}]
puts "density: read $::env(DENSITY_DEF), bins of $bin_size um, $columns x $rows"

# Add the overlap of a box with every bin that it touches
proc add_box {array_name bx0 by0 bx1 by1} {
  upvar $array_name bins
  global x0 y0 bin_size columns rows
  set first_column [expr {max(0, int(floor(($bx0 - $x0) / $bin_size)))}]
  set last_column [expr {min($columns - 1, int(floor(($bx1 - $x0 - 1e-9) / $bin_size)))}]
  set first_row [expr {max(0, int(floor(($by0 - $y0) / $bin_size)))}]
  set last_row [expr {min($rows - 1, int(floor(($by1 - $y0 - 1e-9) / $bin_size)))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set left [expr {max($bx0, $x0 + $column * $bin_size)}]
      set right [expr {min($bx1, $x0 + ($column + 1) * $bin_size)}]
      set bottom [expr {max($by0, $y0 + $row * $bin_size)}]
      set top [expr {min($by1, $y0 + ($row + 1) * $bin_size)}]
      if {$right > $left && $top > $bottom} {
        set key "$column,$row"
        if {![info exists bins($key)]} {
          set bins($key) 0.0
        }
        set bins($key) [expr {$bins($key) + ($right - $left) * ($top - $bottom)}]
      }
    }
  }
}

# Sum the blocked area and the cell area of each bin
# A macro blocks its own box and its halo, clipped to the core. Taps, fill and decap count as free.
array set blocked {}
array set cells {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set bx0 [expr {[$box xMin] / $dbu}]
  set by0 [expr {[$box yMin] / $dbu}]
  set bx1 [expr {[$box xMax] / $dbu}]
  set by1 [expr {[$box yMax] / $dbu}]
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + ($bx1 - $bx0) * ($by1 - $by0)}]
    add_box blocked [expr {max($bx0 - $halo_x, $x0)}] [expr {max($by0 - $halo_y, $y0)}] \
      [expr {min($bx1 + $halo_x, [$core xMax] / $dbu)}] [expr {min($by1 + $halo_y, [$core yMax] / $dbu)}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + ($bx1 - $bx0) * ($by1 - $by0)}]
    add_box cells $bx0 $by0 $bx1 $by1
  }
}

# Report the whole core and the densest bins
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set blocked_area 0.0
foreach key [array names blocked] {
  set blocked_area [expr {$blocked_area + $blocked($key)}]
}
set free_area [expr {$core_area - $blocked_area}]
# Bins on the core's upper and right edges are cut by the core.
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set full_bin [expr {$bin_size * $bin_size}]
set dense {}
foreach key [array names cells] {
  lassign [split $key ,] column row
  set bin_area [expr {(min($core_x1, $x0 + ($column + 1) * $bin_size) - ($x0 + $column * $bin_size)) * \
    (min($core_y1, $y0 + ($row + 1) * $bin_size) - ($y0 + $row * $bin_size))}]
  set free [expr {$bin_area - ([info exists blocked($key)] ? $blocked($key) : 0.0)}]
  if {$free > 0.25 * $full_bin} {
    lappend dense [list [expr {100.0 * $cells($key) / $free}] $key]
  }
}
set dense [lsort -real -decreasing -index 0 $dense]
puts [format "density: core %.1f um2, macros %.1f um2, macros with halos %.1f um2, free %.1f um2" \
  $core_area $macro_area $blocked_area $free_area]
puts [format "density: standard cells %.1f um2, %.1f%% of the free area, utilization %.1f%%" \
  $cell_area [expr {100.0 * $cell_area / $free_area}] [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
foreach item [lrange $dense 0 4] {
  lassign $item percent key
  lassign [split $key ,] column row
  puts [format "density: bin at %6.1f %6.1f um holds %.1f%% of its free area" \
    [expr {$x0 + $column * $bin_size}] [expr {$y0 + $row * $bin_size}] $percent]
}
set crowded 0
foreach item $dense {
  if {[lindex $item 0] > 80.0} {
    incr crowded
  }
}
puts [format "FIGURE cell_density_pct %.1f" [expr {100.0 * $cell_area / $free_area}]]
puts [format "FIGURE utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts [format "FIGURE densest_bin_pct %.1f" [lindex $dense 0 0]]
puts "FIGURE bins_above_80 $crowded"
