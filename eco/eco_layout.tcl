# Functional ECO of release 1.1 on the routed 1.0 database

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Read the routed 1.0 design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
global_route -start_incremental
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Read the patch
source $::env(ECO_PATCH)
puts "eco: patch of [llength $patch_cells] gates, [llength $patch_registers] registers and [llength $patch_rewires] rewired pins"

proc fail {message} {
  utl::error FLW 970 "eco: $message"
}

proc location_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Record every cell and the wiring of every net before the change
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}

# Sort the free spares by kind and cluster
# A spare is named spare_CLUSTER_KIND_INDEX. Flops carry the clock of their cluster.
set spare_kinds {INVx1 inv INVx4 inv NAND2x1 nand2 NOR2x1 nor2 AOI22x1 aoi22 OAI22x1 oai22 SDFHx1 flop BUFx2 buf}

# Spares that can stand in for a patch gate, in order of preference, with each spare pin's patch pin
# A two-input gate with both inputs on one net is an inverter, and an AOI22 or OAI22 with its two pairs on the
# same nets is a NAND2 or NOR2, so a cluster that has run out of one kind can still serve.
set substitutes {
  inv   {{inv {A A Y Y}} {nand2 {A A B A Y Y}} {nor2 {A A B A Y Y}}}
  nand2 {{nand2 {A A B B Y Y}} {aoi22 {A1 A A2 B B1 A B2 B Y Y}}}
  nor2  {{nor2 {A A B B Y Y}} {oai22 {A1 A A2 B B1 A B2 B Y Y}}}
  aoi22 {{aoi22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}}
  oai22 {{oai22 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}}
  buf   {{buf {A A Y Y}}}
}
set clusters {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} $name -> cluster kind index]} {
    continue
  }
  if {$kind in {tie icg}} {
    continue
  }
  lappend free_spares($cluster,$kind) $inst
  if {$cluster ni $clusters} {
    lappend clusters $cluster
  }
  lappend cluster_points($cluster) [location_um $inst]
  if {$kind eq "flop"} {
    set cluster_clock($cluster) [[[$inst findITerm CLK] getNet] getName]
  }
}
foreach cluster $clusters {
  set x 0.0
  set y 0.0
  foreach point $cluster_points($cluster) {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $cluster_points($cluster)]
  set cluster_anchor($cluster) [list [expr {$x / $count}] [expr {$y / $count}]]
}
puts "eco: [llength $clusters] spare clusters"

# Find the clock domain of a clock net by its name
proc clock_domain {net_name} {
  if {[string match *pclk* $net_name]} {
    return pclk
  }
  return clk
}

# Place a 1.0 net at its driver
# A patch gate taps the net, which is routed again as a whole, so the driver stands for it.
proc net_points {net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [location_um [$iterm getInst]]]
    }
  }
  set points {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      global dbu
      lappend points [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
    }
  }
  return $points
}

# Group the patch into parts joined by new nets, and find where each item connects
# An item's own points are the 1.0 cells on its nets and the cells whose pins it is rewired to.
set items {}
foreach cell $patch_cells {
  lappend items [list gate [dict get $cell name] [dict get $cell pins] ""]
}
foreach register $patch_registers {
  lappend items [list flop [dict get $register name] [dict create D [dict get $register d] QN [dict get $register qn]] \
    [dict get $register domain]]
}
set item_count [llength $items]
for {set i 0} {$i < $item_count} {incr i} {
  set part($i) $i
}
proc part_of {i} {
  global part
  while {$part($i) != $i} {
    set i $part($i)
  }
  return $i
}
foreach rewire $patch_rewires {
  lappend rewire_users([dict get $rewire net]) [dict get $rewire instance]
}
for {set i 0} {$i < $item_count} {incr i} {
  set item_points($i) {}
  foreach net [dict values [lindex $items $i 2]] {
    if {[$block findNet $net] eq "NULL"} {
      lappend users($net) $i
    } else {
      lappend item_points($i) {*}[net_points $net]
    }
    if {[info exists rewire_users($net)]} {
      foreach name $rewire_users($net) {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          set inst [$block findInst [escaped $name]]
        }
        if {$inst eq "NULL"} {
          fail "the rewired instance $name is not in the design"
        }
        lappend item_points($i) [location_um $inst]
        lappend item_targets($i) [location_um $inst]
      }
    }
  }
}
foreach net [array names users] {
  set first [part_of [lindex $users($net) 0]]
  foreach i [lrange $users($net) 1 end] {
    set part([part_of $i]) $first
  }
}
proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
# A part that rewires a pin matched by the all-layer list takes new cells in free sites instead of spares
# The list holds one pattern a line, with comments that give the reason.
set new_cell_pattern ""
set list_file [open $::env(ECO_ALL_LAYER)]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    set new_cell_pattern [expr {$new_cell_pattern eq "" ? $line : "$new_cell_pattern|$line"}]
  }
}
close $list_file
foreach rewire $patch_rewires {
  if {$new_cell_pattern ne "" && [regexp -- $new_cell_pattern [dict get $rewire instance]]} {
    lappend new_cell_nets [dict get $rewire net]
  }
}
for {set i 0} {$i < $item_count} {incr i} {
  set p [part_of $i]
  lappend part_items($p) $i
  lappend part_points($p) {*}$item_points($i)
  if {[info exists item_targets($i)]} {
    lappend part_targets($p) {*}$item_targets($i)
  }
}

# Take the spare that is nearest to a point, of one kind and, for a flop, of one clock
proc take_spare {kind point domain count} {
  global clusters cluster_anchor cluster_clock free_spares
  set order [lsort -real -index 1 [lmap cluster $clusters {list $cluster [distance $point $cluster_anchor($cluster)]}]]
  foreach entry $order {
    set cluster [lindex $entry 0]
    if {$kind eq "flop" && [clock_domain $cluster_clock($cluster)] ne $domain} {
      continue
    }
    if {[info exists free_spares($cluster,$kind)] && [llength $free_spares($cluster,$kind)] >= $count} {
      set taken [lrange $free_spares($cluster,$kind) 0 [expr {$count - 1}]]
      set free_spares($cluster,$kind) [lrange $free_spares($cluster,$kind) $count end]
      return [list $cluster $taken]
    }
  }
  return {}
}

# Take the nearest spare that can serve a patch gate, and give its pins the patch nets
proc take_gate_spare {kind point} {
  global clusters cluster_anchor free_spares substitutes
  set order [lsort -real -index 1 [lmap cluster $clusters {list $cluster [distance $point $cluster_anchor($cluster)]}]]
  foreach entry $order {
    set cluster [lindex $entry 0]
    foreach choice [dict get $substitutes $kind] {
      lassign $choice spare_kind pin_map
      if {[info exists free_spares($cluster,$spare_kind)] && [llength $free_spares($cluster,$spare_kind)] > 0} {
        set spare [lindex $free_spares($cluster,$spare_kind) 0]
        set free_spares($cluster,$spare_kind) [lrange $free_spares($cluster,$spare_kind) 1 end]
        return [list $cluster $spare $pin_map]
      }
    }
  }
  return {}
}

# Create the cells of a part that does not fit the spares, at its anchor
# Detailed placement makes them legal below. A new flop takes the clock leaf of the nearest flop of its clock.
proc place_new_cells {p anchor} {
  global part_items items patch_cells spare_of pin_map_of part_of_item new_cells block dbu
  set db [ord::get_db]
  foreach i $part_items($p) {
    lassign [lindex $items $i] type name pins domain
    if {$type eq "flop"} {
      set master_name SDFHx1_ASAP7_75t_L
      set inst_name [escaped $name]
    } else {
      set master_name [dict get [lindex $patch_cells $i] master]
      set inst_name "eco_$name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setLocation [expr {round([lindex $anchor 0] * $dbu)}] [expr {round([lindex $anchor 1] * $dbu)}]
    $inst setPlacementStatus PLACED
    set spare_of($name) $inst
    set part_of_item($name) $p
    if {$type eq "flop"} {
      set clock_net [nearest_clock_leaf $anchor $domain]
      [$inst findITerm CLK] connect $clock_net
    } else {
      set pin_map_of($name) [concat {*}[lmap pin [dict keys $pins] {list $pin $pin}]]
    }
    lappend new_cells $inst
  }
}

proc nearest_clock_leaf {point domain} {
  global block
  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_domain [$net getName]] ne $domain} {
      continue
    }
    set d [distance $point [location_um $inst]]
    if {$d < $best_distance} {
      set best_distance $d
      set best $net
    }
  }
  if {$best eq ""} {
    fail "no clock leaf of $domain for a new flop"
  }
  return $best
}

# Take spares for each part, the largest first
# A part is placed around the pins that it drives, or around all the cells that it connects if it drives none.
# The flops of a part come from one cluster of their clock, so that the two stages of a synchronizer stay side
# by side. The gates then come from the clusters nearest the part.
set used_spares {}
set part_order [lsort -integer -decreasing -index 1 [lmap p [array names part_items] {list $p [llength $part_items($p)]}]]
set new_cells {}
foreach entry $part_order {
  set p [lindex $entry 0]
  if {[llength $part_points($p)] == 0} {
    fail "patch part $p connects to no cell of the design"
  }
  if {[info exists part_targets($p)]} {
    set anchor [centroid $part_targets($p)]
  } else {
    set anchor [centroid $part_points($p)]
  }
  set part_anchor($p) $anchor
  set new_cell_part 0
  if {[info exists new_cell_nets]} {
    foreach i $part_items($p) {
      foreach net [dict values [lindex $items $i 2]] {
        if {$net in $new_cell_nets} {
          set new_cell_part 1
        }
      }
    }
  }
  if {$new_cell_part} {
    place_new_cells $p $anchor
    continue
  }
  set flops {}
  foreach i $part_items($p) {
    if {[lindex $items $i 0] eq "flop"} {
      lappend flops $i
    }
  }
  if {[llength $flops] > 0} {
    set domain [lindex $items [lindex $flops 0] 3]
    foreach i $flops {
      if {[lindex $items $i 3] ne $domain} {
        fail "patch part $p holds registers of two clocks"
      }
    }
    set taken [take_spare flop $anchor $domain [llength $flops]]
    if {$taken eq ""} {
      fail "no cluster has [llength $flops] free flops on $domain"
    }
    lassign $taken cluster spares
    foreach i $flops spare $spares {
      set name [lindex $items $i 1]
      set spare_of($name) $spare
      set part_of_item($name) $p
      lappend used_spares [list [$spare getName] $name $cluster [format %.1f [distance $anchor [location_um $spare]]]]
    }
  }
  foreach i $part_items($p) {
    lassign [lindex $items $i] type name pins
    if {$type eq "flop"} {
      continue
    }
    set master [dict get [lindex $patch_cells $i] master]
    set base [lindex [split $master _] 0]
    if {![dict exists $spare_kinds $base]} {
      fail "patch gate $name needs $master, which no spare provides"
    }
    set point $anchor
    set taken [take_gate_spare [dict get $spare_kinds $base] $point]
    if {$taken eq ""} {
      fail "no free spare can serve [dict get $spare_kinds $base] for $name"
    }
    lassign $taken cluster spare pin_map
    set spare_of($name) $spare
    set pin_map_of($name) $pin_map
    lappend used_spares [list [$spare getName] $name $cluster [format %.1f [distance $point [location_um $spare]]]]
  }
}

# Connect a spare to the patch nets
# The spare leaves its tie net, so an input that the patch gate does not name would float: that is an error.
proc find_or_create_net {name} {
  global block created_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    lappend created_nets $name
  }
  return $net
}

set created_nets {}
set touched_nets {}
set held_nets {}

# Lift dont_touch from a tie net while its spares are taken off it, and give it back once routed
proc release_net {net} {
  global held_nets
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

proc connect_spare {inst pins {open_pins {}}} {
  global touched_nets new_loads
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pin [$mterm getName]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      lappend touched_nets [$old getName]
      release_net $old
      $iterm disconnect
    }
    if {[dict exists $pins $pin]} {
      set net [find_or_create_net [dict get $pins $pin]]
      $iterm connect $net
      lappend touched_nets [$net getName]
      if {[$iterm isInputSignal]} {
        lappend new_loads([$net getName]) $iterm
      }
    } elseif {[$iterm isInputSignal] && $pin ni $open_pins} {
      return -code error "pin $pin of [$inst getName] has no patch net"
    }
  }
}

foreach cell $patch_cells {
  set name [dict get $cell name]
  set inst $spare_of($name)
  set patch_pins [dict get $cell pins]
  set pins [dict create]
  foreach {spare_pin patch_pin} $pin_map_of($name) {
    if {![dict exists $patch_pins $patch_pin]} {
      fail "patch gate $name has no pin $patch_pin"
    }
    dict set pins $spare_pin [dict get $patch_pins $patch_pin]
  }
  if {[dict size $patch_pins] != [llength [lsort -unique [dict values $pin_map_of($name)]]]} {
    fail "patch gate $name has pins [dict keys $patch_pins], which [$inst getName] does not take"
  }
  if {[catch {connect_spare $inst $pins} message]} {
    fail $message
  }
}

# Connect the new registers and give them their RTL names
# Scan pins are joined to a chain below.
set renamed {}
foreach register $patch_registers {
  set name [dict get $register name]
  set inst $spare_of($name)
  set spare_name [$inst getName]
  if {[catch {connect_spare $inst [dict create D [dict get $register d] QN [dict get $register qn]] {SE SI}} message]} {
    fail $message
  }
  if {$inst in $new_cells} {
    continue
  }
  if {[$block findInst $name] ne "NULL" || [$block findInst [escaped $name]] ne "NULL"} {
    fail "a cell named $name is already in the design"
  }
  $inst rename [escaped $name]
  lappend renamed [list $spare_name [escaped $name]]
}

# Rewire the changed pins
foreach rewire $patch_rewires {
  set inst [$block findInst [dict get $rewire instance]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped [dict get $rewire instance]]]
  }
  if {$inst eq "NULL"} {
    fail "the rewired instance [dict get $rewire instance] is not in the design"
  }
  set iterm [$inst findITerm [dict get $rewire pin]]
  if {$iterm eq "NULL"} {
    fail "[dict get $rewire instance] has no pin [dict get $rewire pin]"
  }
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets [$old getName]
    release_net $old
    $iterm disconnect
  }
  set net [find_or_create_net [dict get $rewire net]]
  $iterm connect $net
  lappend touched_nets [$net getName]
  lappend new_loads([$net getName]) $iterm
}

# Buffer the long new branches
# A spare pin that joins a net far from every pin that the net had before would load its driver with a long new
# wire and could break the slew limit. A free BUFx2 of the cluster nearest the old pin closest to such pins then
# taps the net there and drives them.
set buffer_reach 45.0
set buffered {}
set unbuffered {}
foreach name [lsort [array names new_loads]] {
  set net [$block findNet $name]
  set old_points {}
  foreach iterm [$net getITerms] {
    if {$iterm ni $new_loads($name)} {
      lappend old_points [location_um [$iterm getInst]]
    }
  }
  if {[llength $old_points] == 0} {
    continue
  }
  set far {}
  set far_points {}
  foreach iterm $new_loads($name) {
    set point [location_um [$iterm getInst]]
    set nearest [lindex [lsort -real [lmap old $old_points {distance $old $point}]] 0]
    if {$nearest > $buffer_reach} {
      lappend far $iterm
      lappend far_points $point
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set centre [centroid $far_points]
  set tap [lindex [lsort -real -index 1 [lmap old $old_points {list $old [distance $old $centre]}]] 0 0]
  set taken [take_gate_spare buf $tap]
  if {$taken eq ""} {
    puts "eco: no free buffer is left for the long branch of $name, which stays unbuffered"
    lappend unbuffered [list $name [llength $far]]
    continue
  }
  lassign $taken cluster buffer
  if {[distance $tap [location_um $buffer]] > $buffer_reach} {
    puts "eco: the nearest free buffer to the pins of $name is [format %.1f [distance $tap [location_um $buffer]]] um\
      away, so the branch stays unbuffered"
    lappend free_spares($cluster,buf) $buffer
    lappend unbuffered [list $name [llength $far]]
    continue
  }
  set branch [find_or_create_net "${name}_eco_branch"]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $branch
  }
  if {[catch {connect_spare $buffer [dict create A $name Y [$branch getName]]} message]} {
    fail $message
  }
  lappend used_spares [list [$buffer getName] "buffer:$name" $cluster [format %.1f [distance $tap [location_um $buffer]]]]
  lappend buffered [list $name [llength $far] [$buffer getName]]
  puts "eco: [$buffer getName] drives [llength $far] far pins of $name"
}

# Make the new cells legal
# Fill cells around each new part are removed until twice the new cells' width is free. Every other cell is
# locked, so only the new cells move, and the gaps are filled again afterwards.
set removed_fill {}
if {[llength $new_cells] > 0} {
  set needed 0
  foreach inst $new_cells {
    incr needed [[$inst getMaster] getWidth]
  }
  set anchor_points [lmap inst $new_cells {location_um $inst}]
  set centre [centroid $anchor_points]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fill $inst
    }
  }
  set freed 0
  set half 2.0
  while {$freed < 2 * $needed && $half < 30.0} {
    set half [expr {$half + 1.0}]
    foreach inst $fill {
      set point [location_um $inst]
      if {[$inst getName] ni $removed_fill && abs([lindex $point 0] - [lindex $centre 0]) <= $half &&
          abs([lindex $point 1] - [lindex $centre 1]) <= $half} {
        lappend removed_fill [$inst getName]
        incr freed [[$inst getMaster] getWidth]
      }
    }
  }
  foreach name $removed_fill {
    odb::dbInst_destroy [$block findInst $name]
  }
  puts "eco: [llength $removed_fill] fill cells removed within [format %.1f $half] um of ([format %.1f [lindex $centre 0]], [format %.1f [lindex $centre 1]]) for [llength $new_cells] new cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
  global_connect
  foreach inst $new_cells {
    set location_after([$inst getName]) [location_um $inst]
  }
}

# Join the new registers to the scan chains
# The registers of one patch part go in as one run, in name order, ahead of the nearest chain flop of their
# clock. A synchronizer's second stage is never taken as that flop, so a first stage still feeds only its
# second stage.
set chain_file [open $::env(ECO_BASE_CHAINS)]
set chain_headers {}
while {[gets $chain_file line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inversions (\d+) first (\S+) last (\S+)$} $line -> chain clock]} {
    set chain_clock($chain) $clock
    lappend chain_headers $chain
    set chain_members($chain) {}
  } elseif {[regexp {^(\d+) (\S+)$} $line -> chain member]} {
    lappend chain_members($chain) [string map {\\ {}} $member]
  }
}
close $chain_file

set runs {}
foreach register [lsort -command {apply {{a b} {string compare [dict get $a name] [dict get $b name]}}} $patch_registers] {
  set name [dict get $register name]
  set key "$part_of_item($name) [dict get $register domain]"
  if {![dict exists $runs $key]} {
    dict set runs $key {}
  }
  dict lappend runs $key $name
}

set scan_inserted {}
dict for {key run} $runs {
  set domain [lindex $key 1]
  set first_inst [$block findInst [escaped [lindex $run 0]]]
  set here [location_um $first_inst]
  set best ""
  set best_distance 1e9
  foreach chain $chain_headers {
    if {$chain_clock($chain) ne $domain} {
      continue
    }
    set members $chain_members($chain)
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[string match *.meta* [lindex $members [expr {$i - 1}]]] || [string match *meta_n* [lindex $members [expr {$i - 1}]]]} {
        continue
      }
      set inst [$block findInst [escaped [lindex $members $i]]]
      if {$inst eq "NULL"} {
        fail "chain flop [lindex $members $i] is not in the design"
      }
      set d [distance $here [location_um $inst]]
      if {$d < $best_distance} {
        set best_distance $d
        set best [list $chain $i $inst]
      }
    }
  }
  if {$best eq ""} {
    fail "no chain on $domain to join"
  }
  lassign $best chain position next_inst
  set next_si [$next_inst findITerm SI]
  set enable_net [[$next_inst findITerm SE] getNet]
  set shift_net [$next_si getNet]
  lappend touched_nets [$shift_net getName]
  foreach name $run {
    set inst [$block findInst [escaped $name]]
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
  }
  $next_si disconnect
  $next_si connect $shift_net
  lappend touched_nets [$enable_net getName] [$shift_net getName]
  set chain_members($chain) [linsert $chain_members($chain) $position {*}$run]
  lappend scan_inserted [list $chain [$next_inst getName] {*}$run]
  puts "eco: chain $chain takes [join $run {, }] ahead of [$next_inst getName], [format %.1f $best_distance] um away"
}

# Write the chain report of the changed layout
# Each flop of a chain inverts, so the inversion count equals the length.
set chain_file [open $eco_dir/scan_chains.txt w]
foreach chain $chain_headers {
  set members $chain_members($chain)
  puts $chain_file [format "chain %d clock %s length %d inversions %d first %s last %s" $chain $chain_clock($chain) \
    [llength $members] [llength $members] [escaped [lindex $members 0]] [escaped [lindex $members end]]]
}
foreach chain $chain_headers {
  foreach member $chain_members($chain) {
    puts $chain_file "$chain [escaped $member]"
  }
}
close $chain_file

# Route the changed nets alone
# Wires of every net whose pins changed are removed, and the incremental global route and the detailed route
# connect them again. No cell moves, so the base layers stay as they are.
set touched {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    continue
  }
  lappend touched $net
}
set destroyed 0
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $created_nets] new nets, wires of $destroyed of [llength $touched] touched nets removed"
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 {*}$route_args
if {![design_is_routed]} {
  fail "the ECO left unrouted nets"
}
check_antennas -report_file $eco_dir/antennas.log

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Count what changed against the 1.0 cells
set cells_added 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr cells_added
  } else {
    if {$master_before($name) ne [[$inst getMaster] getName]} {
      incr cells_resized
    }
    if {$location_before($name) ne [$inst getLocation]} {
      incr cells_moved
    }
  }
}
set cells_removed [expr {[array size master_before] - [llength [$block getInsts]] + $cells_added}]

# Write the patched design and the ECO record
write_db $eco_dir/6_final.odb
write_sdc -no_timestamp $eco_dir/6_final.sdc
write_def $eco_dir/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $eco_dir/6_final.v

# Extract the changed layout for the views and the flow's timing report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_final.spef

set record [open $eco_dir/eco_record.txt w]
puts $record "# ECO record, written by eco/eco_layout.tcl"
puts $record "patch gates [llength $patch_cells] registers [llength $patch_registers] rewired_pins [llength $patch_rewires]"
puts $record "cells_added $cells_added cells_removed $cells_removed cells_resized $cells_resized cells_moved $cells_moved"
puts $record "nets_created [llength $created_nets] nets_rerouted [llength $touched]"
puts $record "# renamed spare flops: spare name, register name"
foreach pair $renamed {
  puts $record "renamed [lindex $pair 0] [lindex $pair 1]"
}
puts $record "# spares used: spare, patch item, cluster, distance from the part's anchor in um"
foreach entry $used_spares {
  puts $record "used [join $entry { }]"
}
puts $record "# new cells of an all-layer part: name, master, place in um"
foreach inst $new_cells {
  lassign [location_um $inst] x y
  puts $record [format "new %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts $record "# fill cells removed for the new cells"
foreach name $removed_fill {
  puts $record "fill_removed $name"
}
puts $record "# long branches: net, far pins, buffer or none"
foreach entry $buffered {
  puts $record "branch [join $entry { }]"
}
foreach entry $unbuffered {
  puts $record "branch [join $entry { }] none"
}
puts $record "# scan: chain, flop taken ahead of, registers inserted"
foreach entry $scan_inserted {
  puts $record "scan [join $entry { }]"
}
puts $record "# rerouted nets"
foreach net $touched {
  puts $record "net [$net getName]"
}
close $record
puts "eco: $cells_added cells added, $cells_removed removed, $cells_resized resized, $cells_moved moved, [llength $touched] nets rerouted"
puts "eco: wrote $eco_dir/6_final.odb, .def, .v, .sdc, scan_chains.txt and eco_record.txt"
