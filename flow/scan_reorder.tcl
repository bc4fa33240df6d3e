# Scan chain order by clock leaf

# Each chain keeps its flops and its ends, and is reordered so that flops on one leaf net of the clock
# tree follow each other. Neighbours on one leaf see almost no skew, so their shift paths meet hold
# without buffers. A synchronizer's second stage stays right behind its first.
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_order.tcl]

# Remove buffers left without loads on the old shift paths
proc remove_dangling {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0 || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Read the chains as stitched
set chains [dict create]
set report [open $::env(SCAN_CHAIN_REPORT)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\d+) (\S+)$} $line -> chain name]} {
    dict lappend chains $chain [$block findInst $name]
  }
}
close $report

set report_lines {}
set leaf_changes 0
dict for {chain members} $chains {
  # Glue each synchronizer pair into one unit
  set units {}
  for {set index 0} {$index < [llength $members]} {incr index} {
    set inst [lindex $members $index]
    if {[regexp {(^|/)meta\w*(\[[0-9]+\])?(\$|$)} [string map {\\ {} . /} [$inst getName]]]} {
      incr index
      lappend units [list $inst [lindex $members $index]]
    } else {
      lappend units [list $inst]
    }
  }

  # Group the units by the clock net of their first flop
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set group_items {}
  dict for {clock_net group} $groups {
    set x 0
    set y 0
    set unit_items {}
    foreach unit $group {
      lassign [location [lindex $unit 0]] unit_x unit_y
      set x [expr {$x + $unit_x}]
      set y [expr {$y + $unit_y}]
      lappend unit_items [list $unit_x $unit_y $unit]
    }
    set count [llength $group]
    lappend group_items [list [expr {$x / $count}] [expr {$y / $count}] [serpentine_order $unit_items]]
  }
  set ordered {}
  foreach group [serpentine_order $group_items] {
    foreach unit $group {
      lappend ordered {*}$unit
    }
  }

  # Find the two ends of the chain
  set head_net [[[lindex $members 0] findITerm SI] getNet]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_input ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail_input [[$iterm getInst] findITerm A]
    }
  }
  if {$tail_input eq ""} {
    utl::error FLW 950 "scan_out\[$chain\] has no buffer to take the chain"
  }

  # Rewire the shift path
  set old_nets [list [$tail_input getNet]]
  $tail_input disconnect
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  set net $head_net
  foreach inst $ordered {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  $tail_input connect $net
  foreach old_net $old_nets {
    if {$old_net ne $head_net} {
      remove_dangling $old_net
    }
  }

  set previous ""
  foreach inst $ordered {
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $clock_net ne $previous} {
      incr leaf_changes
    }
    set previous $clock_net
  }
  set clock [expr {$chain == 7 ? "pclk" : "clk"}]
  lappend report_lines [format "chain %d clock %s length %d inversions %d first %s last %s" \
    $chain $clock [llength $ordered] [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
  dict set chains $chain $ordered
}
utl::info FLW 951 "scan chains reordered, $leaf_changes steps between clock leaves"

# Write the chain report again
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report [join $report_lines "\n"]
dict for {chain members} $chains {
  foreach inst $members {
    puts $report "$chain [$inst getName]"
  }
}
close $report
