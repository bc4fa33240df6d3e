# Placement checks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar failures failures
  puts "check: FAIL $message"
  incr failures
}

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > [file join $::env(REPORTS_DIR) unconstrained.rpt]
set report [open [file join $::env(REPORTS_DIR) unconstrained.rpt]]
set unconstrained [string trim [read $report]]
close $report
if {$unconstrained ne ""} {
  fail "unconstrained endpoints:\n$unconstrained"
} else {
  puts "check: every endpoint is constrained"
}

# Constraints that match nothing
# Each SDC is read again with the object queries counting the ones that find nothing.
set ::empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query counted_$query
  proc $query {args} [string map [list QUERY $query] {
    set result [counted_QUERY {*}$args]
    if {[llength $result] == 0 && [lsearch -exact $args -quiet] < 0} {
      lappend ::empty_queries "QUERY $args"
    }
    return $result
  }]
}
foreach sdc $::env(NAXOS_MODE_SDC_FILES) {
  set ::empty_queries {}
  read_sdc $sdc
  foreach query $::empty_queries {
    fail "[file tail $sdc]: $query matches nothing"
  }
  if {[llength $::empty_queries] == 0} {
    puts "check: every query of [file tail $sdc] matches"
  }
}

# Macros on the grid, in the core, in R0 or MY, and apart
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSite]
set site_width [$site_width getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
lassign $m4_track track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    fail "macro $name is off the placement grid"
  }
  set clock_pin [[$inst findITerm clk] getBBox]
  if {(([$clock_pin yMin] + [$clock_pin yMax]) / 2 - $track_origin) % $track_step != 0} {
    fail "macro $name has its pins off the M4 tracks"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros checked"

# Legal placement
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
}

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  } else {
    puts "check: supply $net is connected"
  }
}

if {$failures > 0} {
  utl::error FLW 940 "$failures placement checks failed"
}
puts "check: placement checks passed"
