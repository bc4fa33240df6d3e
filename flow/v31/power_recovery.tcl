# Threshold voltage recovery after global route

# Swap SLVT cells back to LVT where setup slack allows
# The repairs after placement, the tree and global route take SLVT cells wherever a path is short of time, and
# keep them when a later step gives the path back its slack. A cell is swapped to its LVT twin, which has the
# same footprint and pins, so the placement and the routing guides stay as they are. The swap is kept only if
# every path through the cell still has NAXOS_VT_RECOVERY_MARGIN of setup slack; it is undone otherwise. Each
# later swap on a path is checked against the same margin, so no path through a swapped cell ends below it.
# Cells with the most slack go first.
estimate_parasitics -global_routing
set margin $::env(NAXOS_VT_RECOVERY_MARGIN)
set block [ord::get_db_block]

# Worst setup slack through a cell, in the constraints' unit (ps)
proc cell_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set candidates {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match *_SL $master_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster "[string range $master_name 0 end-3]_L"]
  if {$twin eq "NULL"} {
    continue
  }
  set slack [cell_slack [$inst getName]]
  if {$slack >= $margin} {
    lappend candidates [list $slack [$inst getName] $master_name [$twin getName]]
  }
}
utl::info FLW 960 "power recovery: [llength $candidates] SLVT cells with $::env(NAXOS_VT_RECOVERY_MARGIN) ps of slack or more"

set swapped 0
foreach item [lsort -real -decreasing -index 0 $candidates] {
  lassign $item slack inst_name slvt_master lvt_master
  replace_cell [get_cells $inst_name] $lvt_master
  if {[cell_slack $inst_name] < $margin} {
    replace_cell [get_cells $inst_name] $slvt_master
  } else {
    incr swapped
  }
}
estimate_parasitics -global_routing
utl::info FLW 961 "power recovery: $swapped cells swapped from SLVT to LVT"
report_worst_slack -max
report_worst_slack -min
