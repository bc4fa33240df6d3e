# Clock tree completion and repair with gated SRAM clocks

set block [ord::get_db_block]

# List the register leaf nets of a clock tree
# The walk follows buffers and pairs of inverters from the root net and stops at clock gates, so each
# leaf is in phase with the root and ungated like the SRAM clock that it will take.
proc tree_leaves {root} {
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net inversions
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDF* $master_name]} {
        set drives_flops 1
      } elseif {[regexp {^(BUF|CKINV|INV)} $master_name]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          set step [expr {[string match BUF* $master_name] ? 0 : 1}]
          lappend pending [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
    if {$drives_flops && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {0 0}
}

# Return the net that drives a tree net through one buffer
proc parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set input [[$iterm getInst] findITerm A]
      if {[$input getNet] ne "NULL"} {
        return [$input getNet]
      }
    }
  }
  return $net
}

# Hang each SRAM clock gate a few buffers above the nearest register leaf of its own clock
# As in the ungated tree, an SRAM takes its edge a little before its registers, because its inputs need 50 ps of
# hold and its read paths gain from the early edge. The gate adds its own delay ahead of the macro, so it hangs
# NAXOS_MACRO_GATE_LEVELS buffers above the leaf, one more than an ungated SRAM did. The tap is the leaf nearest
# the macro's clock pin, and each gate gets a buffer of its own next to the tap's driver.
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set levels $::env(NAXOS_MACRO_GATE_LEVELS)
set sram_index 0
foreach item $::macro_gate_clock_pins {
  lassign $item gate_name net_name macro_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  set leaves [tree_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    utl::error FLW 953 "no register leaf on $net_name for $gate_name"
  }
  set pin_box [[$macro findITerm clk] getBBox]
  set pin_x [$pin_box xMin]
  set pin_y [$pin_box yMin]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [driver_location $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap $best
  for {set level 0} {$level < $levels} {incr level} {
    set tap [parent_net $tap]
  }
  set buffer_name "sram_clock_buffer_$sram_index"
  incr sram_index
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  set sram_net [odb::dbNet_create $block "${buffer_name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $sram_net
  [$gate findITerm CLK] connect $sram_net
  $buffer setLocation {*}[driver_location $tap]
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 "clocked $macro_name through $gate_name and $buffer_name from [$tap getName], above [$best getName]"
}
global_connect

source [file join [file dirname [info script]] .. scan_reorder.tcl]

# Time against the built tree
set ::clock_tree_built 1
read_sdc $::env(NAXOS_SDC_FILE)
set_propagated_clock [all_clocks]

# Free the scan enable, which the functional constraints hold at 0
# The shift paths from QN to SI then get their hold repair here. Sign-off holds the pin in each mode.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min

# Give every clock net double width and spacing
create_ndr -name clock_double -spacing {M4:M7 *2} -width {M4:M7 *2}
assign_ndr -ndr clock_double -all_clocks
