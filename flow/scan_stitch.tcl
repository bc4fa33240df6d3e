# Scan chain stitching

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_chains 7
set pclk_chain 7

# Find the clock port behind a clock net
# The walk passes clock gates, buffers and inverters, and stops at a port.
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

source [file join [file dirname [info script]] scan_order.tcl]

proc serpentine {flops} {
  return [serpentine_order [lmap inst $flops {list {*}[location $inst] $inst}]]
}

# Find the second stage of a synchronizer
# It is the one flop reached from the first stage's QN through at most three logic cells.
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDF* $master_name]} {
          if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $found $inst] < 0} {
            lappend found $inst
          }
        } elseif {[[$inst getMaster] getType] eq "CORE"} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_nets [$out getNet]
            }
          }
        }
      }
    }
    set nets $next_nets
  }
  if {[llength $found] != 1} {
    utl::error FLW 920 "synchronizer [$first getName] feeds [llength $found] flops, expected one second stage"
  }
  return [lindex $found 0]
}

# Sort the scan flops by clock
set clock_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  switch -- $source {
    clk {
      lappend clock_flops $inst
    }
    pclk {
      lappend pclk_flops $inst
    }
    default {
      utl::error FLW 921 "scan flop [$inst getName] is clocked from '$source', not clk or pclk"
    }
  }
}
utl::info FLW 922 "[llength $clock_flops] clk flops, [llength $pclk_flops] pclk flops"

# Cut the clk flops into vertical stripes of equal count
set by_x {}
foreach inst $clock_flops {
  lappend by_x [list [lindex [location $inst] 0] $inst]
}
set by_x [lsort -real -index 0 $by_x]
set chains {}
set total [llength $by_x]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $total / $clock_chains}]
  set last [expr {($chain + 1) * $total / $clock_chains - 1}]
  set members {}
  foreach item [lrange $by_x $first $last] {
    lappend members [lindex $item 1]
  }
  lappend chains [serpentine $members]
}
lappend chains [serpentine $pclk_flops]

# Put each synchronizer's second stage right behind its first
# A chain then never ends on a first stage, and the first stage's only scan load is the flop that it
# already feeds.
foreach inst [concat $clock_flops $pclk_flops] {
  set name [string map {\\ {} . /} [$inst getName]]
  if {![regexp {(^|/)meta\w*(\[[0-9]+\])?(\$|$)} $name]} {
    continue
  }
  set second [second_stage $inst]
  set updated {}
  foreach members $chains {
    set position [lsearch -exact $members $second]
    if {$position >= 0} {
      set members [lreplace $members $position $position]
    }
    lappend updated $members
  }
  set chains {}
  foreach members $updated {
    set position [lsearch -exact $members $inst]
    if {$position >= 0} {
      set members [linsert $members [expr {$position + 1}] $second]
    }
    lappend chains $members
  }
}

# Connect a net to the SI pin of a flop
proc drive_scan_input {inst net} {
  set scan_input [$inst findITerm SI]
  if {[$scan_input getNet] ne "NULL"} {
    utl::error FLW 923 "SI of [$inst getName] is connected already"
  }
  $scan_input connect $net
}

# Return the net on a flop's QN, making one if the output is open
proc output_net {inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $output connect $net
  }
  return $net
}

# Drive a scan output port from the chain's last flop
# Synthesis ties the port low through a buffer or a tie cell. The buffer is kept and moved to the chain,
# a tie cell is replaced by a new buffer, and ties left without a load are removed. The new buffer's name
# has no brackets, because the parasitics reader does not match escaped instance names.
proc drive_scan_output {port net near buffer_name} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 924 "$port has no driver to replace"
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  set old_nets {}
  if {[string match BUF* $master_name]} {
    set buffer_input [$inst findITerm A]
    lappend old_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } elseif {[string match TIE* $master_name]} {
    odb::dbInst_destroy $inst
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $buffer_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$near
    $buffer setPlacementStatus PLACED
  } else {
    utl::error FLW 925 "$port is driven by $master_name, not a tie or a buffer"
  }
  foreach old_net $old_nets {
    if {$old_net eq "NULL"} {
      continue
    }
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# Stitch the chains
set report_lines {}
set chain 0
foreach members $chains {
  if {[llength $members] == 0} {
    utl::error FLW 926 "scan chain $chain is empty"
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    drive_scan_input $inst $net
    set net [output_net $inst]
  }
  set last [lindex $members end]
  drive_scan_output "scan_out\[$chain\]" $net [location $last] "scan_out_buffer_$chain"

  # Each SDFH shifts out through QN, so the chain inverts once per flop.
  set clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  lappend report_lines [format "chain %d clock %s length %d inversions %d first %s last %s" \
    $chain $clock [llength $members] [llength $members] [[lindex $members 0] getName] [$last getName]]
  utl::info FLW 927 [lindex $report_lines end]
  incr chain
}

# Tie the new buffers to the supplies
global_connect

# Check that every scan flop is in exactly one chain
set stitched 0
foreach members $chains {
  incr stitched [llength $members]
}
if {$stitched != [llength $clock_flops] + [llength $pclk_flops]} {
  utl::error FLW 928 "stitched $stitched flops of [expr {[llength $clock_flops] + [llength $pclk_flops]}]"
}

# Write the chain report for the shift simulation
file mkdir [file dirname $::env(SCAN_CHAIN_REPORT)]
set report [open $::env(SCAN_CHAIN_REPORT) w]
puts $report [join $report_lines "\n"]
set chain 0
foreach members $chains {
  foreach inst $members {
    puts $report "$chain [$inst getName]"
  }
  incr chain
}
close $report
