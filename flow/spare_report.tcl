# Spare cell report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set lines {}
set faults 0

# List every spare with its place and connections
# An input must sit on the cluster's tie net or, for a clock pin, on a clock net. An output must drive nothing.
set area 0.0
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  lassign [$inst getLocation] x y
  set state ok
  set clock_net -
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {[string match *TIELO* [$master getName]]} {
        continue
      }
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set state "output $pin drives [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      set state "input $pin is open"
    } elseif {$pin eq "CLK" && [$net getSigType] eq "CLOCK"} {
      set clock_net [$net getName]
    } elseif {![string match spare_*_tie_lo [$net getName]]} {
      set state "input $pin on [$net getName]"
    }
  }
  if {$state ne "ok"} {
    incr faults
  }
  lappend lines [format "%-26s %-20s %9.3f %9.3f %-3s %-22s %s" $name [$master getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {[$inst isDoNotTouch] ? "yes" : "no"}] $clock_net $state]
}

set report [open $::env(SPARE_CELL_REPORT) w]
puts $report "# Spare cells of the final layout, written by flow/spare_report.tcl"
if {[file exists $::env(SPARE_CELL_REPORT).plan]} {
  set plan [open $::env(SPARE_CELL_REPORT).plan]
  puts $report [string trim [read $plan]]
  close $plan
}
puts $report [format "spares %d  area %.2f um2  faults %d" $count $area $faults]
puts $report [format "%-26s %-20s %9s %9s %-3s %-22s %s" name master x_um y_um dnt clock state]
puts $report [join $lines "\n"]
close $report
puts [format "spares: %d cells, %.2f um2, %d faults, listed in %s" $count $area $faults $::env(SPARE_CELL_REPORT)]
if {$count == 0 || $faults > 0} {
  utl::error FLW 963 "spare cells missing or misconnected"
}
