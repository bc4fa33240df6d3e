# Pin regions

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# Find the edge span between two macro columns
# The ports of the weight stream enter between the two weight banks, where ingress sits, and those of the
# activation and result ports between A0 and A1. The spans are read from the placed macros.
proc macro_gap {master column_x} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $master && abs([$box xMin] / double($dbu) - $column_x) < 40.0} {
      lappend boxes [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set boxes [lsort -real -index 0 $boxes]
  if {[llength $boxes] != 2} {
    utl::error FLW 902 "expected two $master macros near x = $column_x, found [llength $boxes]"
  }
  return [list [lindex $boxes 0 1] [lindex $boxes 1 0]]
}

# Keep 2 um between the pins and the macro corners
proc span {gap} {
  return [format "%.3f-%.3f" [expr {[lindex $gap 0] + 2.0}] [expr {[lindex $gap 1] - 2.0}]]
}

set west_gap [macro_gap fakeram7_64x256 0.0]
set east_gap [macro_gap fakeram7_64x256 [expr {$die_width - 35.0}]]

# West edge: weight stream
set_io_pin_constraint -region left:[span $west_gap] -pin_names [get_ports {w_*}]

# East edge: activation and result ports
set_io_pin_constraint -region right:[span $east_gap] -pin_names [get_ports {a_* r_*}]

# North edge: clocks, resets, APB and scan
# The core clock enters at the middle of the edge, so that its tree starts from the centre.
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region top:[format "%.3f-%.3f" [expr {$middle - 5.0}] [expr {$middle + 5.0}]] \
  -pin_names [get_ports clk]
set_io_pin_constraint -region top:* -pin_names [get_ports {rst_n pclk presetn apb_* scan_*}]
