# Clock tree report

proc fail {message} {
  puts "clock report: FAIL $message"
  exit 1
}

foreach name {CLOCK_DB CLOCK_SDC CLOCK_CORNER CLOCK_NAMES CLOCK_WORK_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set suffix [string tolower $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
if {$corner ni {SS FF}} {
  fail "corner $corner is neither SS nor FF"
}
if {![file readable $::env(CLOCK_DB)]} {
  fail "cannot read $::env(CLOCK_DB)"
}

# Read the corner's libraries and the layout
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
  foreach library [glob $nldm/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE}_${vt}_${corner}_nldm_*.lib.gz \
                     $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib] {
    read_liberty $library
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128} {
  read_liberty $nldm/$macro.lib
}
puts "clock report: reading $::env(CLOCK_DB) at $corner"
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Count the signal nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}

# Extract the routed wires
# A database before routing gets estimated wires instead, so that a tree can be judged after its own stage.
if {$unrouted == 0} {
  file mkdir $::env(CLOCK_WORK_DIR)
  set spef_file $::env(CLOCK_WORK_DIR)/clock_report_$suffix.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  puts "clock report: $unrouted nets have no wires, so wires are estimated from the placement"
  source $platform/setRC.tcl
}

# Time the tree without derates
# Arrivals are then the tree's own delays, and early and late agree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {$unrouted > 0} {
  estimate_parasitics -placement
}

proc arrival_ps {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Count the cells of a clock's tree
# The walk goes from the clock port through buffers, inverters and clock gates and stops at registers
# and macros.
proc tree_cells {root_net} {
  set buffers 0
  set gates 0
  set others 0
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[info exists ::visited([$inst getName])]} {
        continue
      }
      set ::visited([$inst getName]) 1
      set library_cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
      if {$library_cell eq "" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[get_property $library_cell is_clock_gate]} {
        incr gates
      } elseif {[get_property $library_cell is_sequential]} {
        continue
      } elseif {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
        incr buffers
      } else {
        incr others
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $buffers $gates $others]
}

# Find the SRAM clock pins
set macro_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    lappend macro_cells $cell
  }
}

set rows {}
set unclocked_macros 0
foreach cell $macro_cells {
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {!$clocked} {
    puts "clock report: [get_full_name $cell] has no clock"
    incr unclocked_macros
  }
}
if {$unclocked_macros > 0} {
  fail "$unclocked_macros macros have no clock"
}

foreach clock_name $::env(CLOCK_NAMES) {
  set clock [lindex [get_clocks -quiet $clock_name] 0]
  if {$clock eq ""} {
    fail "no clock $clock_name in $::env(CLOCK_SDC)"
  }

  # Measure the arrival at every register clock pin
  set register_arrivals {}
  set missing 0
  foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
      continue
    }
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
      incr missing
    } else {
      lappend register_arrivals $arrival
    }
  }
  if {[llength $register_arrivals] == 0} {
    fail "$clock_name clocks no register"
  }
  if {$missing > 0} {
    fail "$missing register clock pins of $clock_name have no arrival"
  }
  lassign [statistics $register_arrivals] register_min register_mean register_max

  # Measure the arrival at the SRAM clock pins
  set sram_arrivals {}
  foreach cell $macro_cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] ne "input" || [lsearch -exact [get_property $pin clocks] $clock] < 0} {
        continue
      }
      set arrival [arrival_ps $pin]
      if {$arrival eq ""} {
        fail "[get_full_name $pin] has no arrival of $clock_name"
      }
      lappend sram_arrivals $arrival
      lappend rows [list $clock_name [get_full_name $pin] $arrival [expr {$arrival - $register_mean}]]
    }
  }

  # Count the tree
  set port [$block findBTerm [get_full_name [get_property $clock sources]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$clock_name has no net at its port"
  }
  array unset ::visited
  lassign [tree_cells [$port getNet]] buffers gates others
  if {$buffers == 0} {
    fail "$clock_name has no tree buffers, so its tree is not built"
  }

  puts ""
  puts [format "%-6s %-14s %7s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps spread_ps]
  puts [format "%-6s %-14s %7d %9.1f %9.1f %9.1f %9.1f" $clock_name registers [llength $register_arrivals] \
    $register_min $register_mean $register_max [expr {$register_max - $register_min}]]
  if {[llength $sram_arrivals] > 0} {
    lassign [statistics $sram_arrivals] sram_min sram_mean sram_max
    puts [format "%-6s %-14s %7d %9.1f %9.1f %9.1f %9.1f" $clock_name SRAMs [llength $sram_arrivals] \
      $sram_min $sram_mean $sram_max [expr {$sram_max - $sram_min}]]
  }
  puts [format "%-6s %-14s %7d" $clock_name "tree buffers" $buffers]
  puts [format "%-6s %-14s %7d" $clock_name "clock gates" $gates]
  if {$others > 0} {
    puts [format "%-6s %-14s %7d" $clock_name "other cells" $others]
  }

  puts [format "FIGURE ${clock_name}_insertion_ps_min_$suffix %.1f" $register_min]
  puts [format "FIGURE ${clock_name}_insertion_ps_mean_$suffix %.1f" $register_mean]
  puts [format "FIGURE ${clock_name}_insertion_ps_max_$suffix %.1f" $register_max]
  puts [format "FIGURE ${clock_name}_skew_ps_$suffix %.1f" [expr {$register_max - $register_min}]]
  if {[llength $sram_arrivals] > 0} {
    puts [format "FIGURE ${clock_name}_sram_insertion_ps_min_$suffix %.1f" $sram_min]
    puts [format "FIGURE ${clock_name}_sram_insertion_ps_max_$suffix %.1f" $sram_max]
    puts [format "FIGURE ${clock_name}_sram_clock_offset_ps_$suffix %.1f" [expr {$sram_mean - $register_mean}]]
  }
  puts "FIGURE ${clock_name}_tree_buffers_$suffix $buffers"
}

# List the SRAMs against the mean register arrival
puts ""
puts [format "%-6s %-36s %10s %10s" clock "SRAM clock pin" arrival_ps offset_ps]
foreach row $rows {
  puts [format "%-6s %-36s %10.1f %10.1f" {*}$row]
}
puts "clock report: PASS"
