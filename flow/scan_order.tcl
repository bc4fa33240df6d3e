# Scan order helpers

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order items {x y payload} in a serpentine of horizontal bands
# Bands of 10.8 um keep each hop short without making a chain run back and forth across the die.
proc serpentine_order {items} {
  set band [expr {10.8 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $payload]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}
