# Floorplan and scan check

# Targets
# The placed design may sit 3 points either side of the outline's starting utilization, which the flow
# settings give: placement repair adds buffers, and more than that means the outline no longer fits the netlist.
set utilization_tolerance 3.0
set aspect_low 1.35
set aspect_high 1.65
set top_signal_layer M7
set supply_pin_layer M9
set scan_chains 8
set pclk_chain 7
set spare_clusters 13
set spares_per_cluster 15

set failures 0
proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}
proc pass {message} {
  puts "check_floorplan: ok   $message"
}

# Read the flow settings
# A later file overrides an earlier one, as make reads them.
set settings [dict create]
foreach config_file $::env(CHECK_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}
if {![dict exists $settings NAXOS_START_UTILIZATION]} {
  puts "check_floorplan: FAIL the flow settings give no NAXOS_START_UTILIZATION"
  exit 1
}
set target_utilization [dict get $settings NAXOS_START_UTILIZATION]

# Read the layout
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: read $::env(CHECK_DEF)"

proc path_of {inst} {
  return [string map {\\ {} . /} [$inst getName]]
}

# Routing layers of the flow
set layer_index [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_index [$layer getName] [$layer getRoutingLevel]
  }
}
set top_level [dict get $layer_index $top_signal_layer]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    fail "flow setting $name is missing"
  } elseif {[dict get $layer_index [dict get $settings $name]] > $top_level} {
    fail "flow setting $name = [dict get $settings $name] is above $top_signal_layer"
  } else {
    pass "$name = [dict get $settings $name]"
  }
}

# Signal wires stay at or below M7
# The DEF's regular nets are read as text, since they hold the signal and clock wiring.
set high_wires 0
set def [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
      if {[dict exists $layer_index $layer] && [dict get $layer_index $layer] > $top_level} {
        incr high_wires
      }
    }
  }
}
close $def
if {$high_wires > 0} {
  fail "$high_wires signal wire segments lie above $top_signal_layer"
} else {
  pass "no signal wire above $top_signal_layer"
}

# Outline and utilization
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set aspect [expr {$core_width / $core_height}]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  fail [format "core %.2f x %.2f um has aspect %.2f, not near 3:2" $core_width $core_height $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]
}
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set message [format "utilization %.1f%% of the core, target %.0f%% +- %.0f" \
  $utilization $target_utilization $utilization_tolerance]
if {[info exists ::env(CHECK_ECO_RECORD)] && $::env(CHECK_ECO_RECORD) ne ""} {
  # An ECO layout is a routed one, which the placement target does not fit; sign-off's frozen check holds its cells.
  puts [format "check_floorplan: note utilization %.1f%% of the routed core, not judged against the placement target" \
    $utilization]
} elseif {abs($utilization - $target_utilization) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

# Macro orientation and keep-outs
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set before $failures
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY}} {
    fail "[path_of $macro] is placed [$macro getOrient]"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo_x && [$box xMax] > [$keep xMin] - $halo_x &&
        [$box yMin] < [$keep yMax] + $halo_y && [$box yMax] > [$keep yMin] - $halo_y} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] lies in the keep-out of [path_of $macro]"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells lie in keep-outs"
}
if {$failures == $before} {
  pass "[llength $macros] macros in R0 or MY with clear keep-outs"
}

# Macro plan
# Weight banks on the west edge with pins east, activation macros on the east edge with pins west, and
# the merge buffer as two facing pairs in between.
proc find_macro {macros master path} {
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $master && [regexp "(^|/)${path}(/u_macro)?\$" [path_of $macro]]} {
      return $macro
    }
  }
  fail "no $master at $path"
  return ""
}
set plan {
  bank0 fakeram7_64x256 u_bank0 MY west
  bank1 fakeram7_64x256 u_bank1 MY west
  bank0_scale fakeram7_64x21 u_bank0_scale MY west
  bank1_scale fakeram7_64x21 u_bank1_scale MY west
  act0 fakeram7_64x256 u_act_loader/u_act0 R0 east
  act1 fakeram7_64x256 u_act_loader/u_act1 R0 east
  merge0 fakeram_256x128 u_merge_buf/u_merge0 MY middle
  merge1 fakeram_256x128 u_merge_buf/u_merge1 R0 middle
  merge2 fakeram_256x128 u_merge_buf/u_merge2 MY middle
  merge3 fakeram_256x128 u_merge_buf/u_merge3 R0 middle
}
set edge_slack [expr {round(1.0 * $dbu)}]
set placed [dict create]
set before $failures
foreach {role master path orient column} $plan {
  set macro [find_macro $macros $master $path]
  if {$macro eq ""} {
    continue
  }
  dict set placed $role [$macro getBBox]
  set box [$macro getBBox]
  if {[$macro getOrient] ne $orient} {
    fail "$path is [$macro getOrient], planned $orient"
  }
  switch $column {
    west {
      set in_column [expr {[$box xMin] - [$core xMin] < 40.0 * $dbu}]
    }
    east {
      set in_column [expr {[$core xMax] - [$box xMax] < $edge_slack}]
    }
    middle {
      set in_column [expr {[$box xMin] > [$core xMin] + 40.0 * $dbu && [$core xMax] - [$box xMax] > 35.0 * $dbu}]
    }
  }
  if {!$in_column} {
    fail "$path is not in the $column column"
  }
}
if {[dict size $placed] == 10} {
  set b [dict get $placed bank0]
  if {[$b xMin] - [$core xMin] > $edge_slack} {
    fail "bank 0 does not stand on the west edge"
  }
  if {[[dict get $placed bank0] yMin] <= [[dict get $placed bank1] yMin]} {
    fail "bank 0 is not above bank 1"
  }
  if {[[dict get $placed act0] yMin] <= [[dict get $placed act1] yMin]} {
    fail "A0 is not above A1"
  }
  foreach bank {bank0 bank1} {
    if {abs([[dict get $placed $bank] xMax] - [[dict get $placed ${bank}_scale] xMax]) > $edge_slack} {
      fail "${bank}_scale is off the pin line of $bank"
    }
  }
  set previous ""
  foreach merge {merge0 merge1 merge2 merge3} {
    set box [dict get $placed $merge]
    if {$previous ne "" && [$box xMin] <= [$previous xMax]} {
      fail "$merge is not east of the merge macro before it"
    }
    if {[$box yMin] != [[dict get $placed merge0] yMin]} {
      fail "$merge is not level with merge0"
    }
    set previous $box
  }
}
if {$failures == $before} {
  pass "macros stand in their planned columns and order"
}

# Pin sides
set sides {
  west {w_*}
  east {a_* r_*}
  north {apb_* scan_* clk rst_n pclk presetn}
}
set misplaced 0
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    fail "port $name has no planned side"
    continue
  }
  set box [$bterm getBBox]
  switch $side {
    west {
      set on_side [expr {[$box xMin] == [$die xMin]}]
    }
    east {
      set on_side [expr {[$box xMax] == [$die xMax]}]
    }
    north {
      set on_side [expr {[$box yMax] == [$die yMax]}]
    }
  }
  incr counted
  if {!$on_side} {
    incr misplaced
    fail "port $name is not on the $side edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "port $name has a pin on [[$shape getTechLayer] getName]"
      }
    }
  }
}
if {$misplaced == 0} {
  pass "$counted signal ports on their planned edges"
}

# Scan chains
# Each chain is traced from scan_in through SI and QN to scan_out, through any buffers and inverters
# that placement and repair put in, and its inversions are counted.
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
          set next [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
          set next [[$inst findITerm A] getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a net through buffers and inverters to the next SI pin or scan output
# Returns {kind object inversions}, with kind flop or port, or an empty list.
proc next_in_chain {net inversions depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {$depth < 8 && [regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        set step [expr {[regexp {^(INV|CKINV)} $master_name] ? 1 : 0}]
        foreach item [next_in_chain [$output getNet] [expr {$inversions + $step}] [expr {$depth + 1}]] {
          lappend found $item
        }
      }
    }
  }
  return $found
}

set in_chain [dict create]
set chain_inversions [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$scan_in getNet]
  set inversions 0
  set length 0
  set clocks [dict create]
  set ended 0
  while {!$ended} {
    set next [next_in_chain $net $inversions 0]
    if {[llength $next] != 1} {
      fail "chain $chain breaks after $length flops: [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $object"
      }
      set ended 1
      break
    }
    if {[dict exists $in_chain [$object getName]]} {
      fail "[$object getName] is in chains [dict get $in_chain [$object getName]] and $chain"
      break
    }
    dict set in_chain [$object getName] $chain
    dict incr clocks [clock_port [[$object findITerm CLK] getNet]]
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at the open QN of [$object getName]"
      break
    }
  }
  if {!$ended} {
    continue
  }
  set expected_clock [expr {$chain == $pclk_chain ? "pclk" : "clk"}]
  if {[dict keys $clocks] ne [list $expected_clock]} {
    fail "chain $chain holds flops of [dict keys $clocks], not only $expected_clock"
  } else {
    pass "chain $chain: $length $expected_clock flops, $inversions inversions"
  }
  dict set chain_inversions $chain $inversions
}

set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $in_chain [$inst getName]]} {
      incr missing
      if {$missing <= 10} {
        fail "scan flop [$inst getName] is in no chain"
      }
    }
  }
}
if {$missing == 0} {
  pass "all $scan_flops scan flops are in exactly one chain"
} elseif {$missing > 10} {
  fail "[expr {$missing - 10}] more scan flops are in no chain"
}

# Check a spare that the ECO has put to use
proc check_used_spare {inst spare} {
  global in_chain spare_faults
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "used spare $spare ([$inst getName]) has $pin open"
      incr spare_faults
    } elseif {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        fail "used spare $spare ([$inst getName]) drives nothing from $pin"
        incr spare_faults
      }
    } elseif {[string match spare_*_tie_lo [$net getName]]} {
      fail "used spare $spare ([$inst getName]) still has $pin on [$net getName]"
      incr spare_faults
    }
  }
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $in_chain [$inst getName]]} {
    fail "used spare flop $spare ([$inst getName]) is in no chain"
    incr spare_faults
  }
}

# Spare cells
# Every input sits on its cluster's tie net, clock pins aside, which trace to clk or pclk. No output has a
# load, and no spare is in a chain. A spare that an ECO record lists as used must have left its tie net, drive
# a load and, for a flop, sit in a chain; a used flop carries the register name that the record gives it.
set used_spares [dict create]
set spare_names [dict create]
if {[info exists ::env(CHECK_ECO_RECORD)] && $::env(CHECK_ECO_RECORD) ne ""} {
  set record [open $::env(CHECK_ECO_RECORD)]
  while {[gets $record line] >= 0} {
    if {[regexp {^used (\S+) } $line -> spare]} {
      dict set used_spares $spare 1
    } elseif {[regexp {^renamed (\S+) (\S+)$} $line -> spare register]} {
      dict set spare_names $register $spare
    }
  }
  close $record
  puts "check_floorplan: [dict size $used_spares] spares used by the ECO record $::env(CHECK_ECO_RECORD)"
}
set spare_faults 0
set cluster_sizes [dict create]
set used_count 0
set free_count 0
foreach inst [$block getInsts] {
  set spare [$inst getName]
  if {[dict exists $spare_names $spare]} {
    set spare [dict get $spare_names $spare]
  }
  if {![regexp {^spare_([a-z]+[0-9]*)_} $spare -> cluster]} {
    continue
  }
  dict incr cluster_sizes $cluster
  if {[dict exists $used_spares $spare]} {
    incr used_count
    check_used_spare $inst $spare
    continue
  }
  incr free_count
  if {[dict exists $in_chain [$inst getName]]} {
    fail "spare [$inst getName] is in chain [dict get $in_chain [$inst getName]]"
    incr spare_faults
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      set loads 0
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
      if {$loads > 0 && ![string match *TIELO* [[$inst getMaster] getName]]} {
        fail "spare [$inst getName] drives $loads loads from $pin"
        incr spare_faults
      }
    } elseif {$net eq "NULL"} {
      fail "spare [$inst getName] has $pin open"
      incr spare_faults
    } elseif {$pin eq "CLK"} {
      if {[clock_port $net] ni {clk pclk}} {
        fail "spare [$inst getName] has its clock on [$net getName]"
        incr spare_faults
      }
    } elseif {![string match spare_*_tie_lo [$net getName]]} {
      fail "spare [$inst getName] has $pin on [$net getName]"
      incr spare_faults
    }
  }
}
foreach net [$block getNets] {
  if {![string match spare_*_tie_lo [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![string match spare_* [[$iterm getInst] getName]]} {
      fail "[[$iterm getInst] getName] sits on the spare tie net [$net getName]"
      incr spare_faults
    }
  }
}
set wrong_size [dict filter $cluster_sizes script {cluster size} {expr {$size != $spares_per_cluster}}]
if {$used_count != [dict size $used_spares]} {
  fail "the ECO record lists [dict size $used_spares] used spares, and $used_count were found"
} elseif {[dict size $cluster_sizes] != $spare_clusters || [dict size $wrong_size] > 0} {
  fail "spare clusters [dict size $cluster_sizes] of $spare_clusters, wrong sizes: $wrong_size"
} elseif {$spare_faults == 0} {
  pass "$spare_clusters spare clusters of $spares_per_cluster cells: $used_count used and connected, $free_count free, tied, unloaded and out of the chains"
}

# Check the chain report that the shift simulation reads
# Repair may add pairs of inverters to a chain, so only the parity of the inversions must agree.
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  set report [open $::env(CHECK_CHAINS)]
  foreach line [split [read $report] "\n"] {
    if {![regexp {^chain (\d+) clock \S+ length \d+ inversions (\d+)} $line -> chain inversions]} {
      continue
    }
    if {![dict exists $chain_inversions $chain]} {
      fail "chain report lists chain $chain, which the layout lacks"
    } elseif {[dict get $chain_inversions $chain] % 2 != $inversions % 2} {
      fail "chain report gives $inversions inversions for chain $chain, the layout [dict get $chain_inversions $chain]"
    }
  }
  close $report
  pass "chain report agrees with the layout"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
