# Timing ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

# Read the routed design at both corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Read the extracted parasitics of each corner
# The extraction rules hold a single process corner, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]

proc report_eco_timing {label} {
  puts "eco: timing $label"
  puts [format "%-8s %14s %14s %14s %14s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
  foreach corner $::env(CORNERS) {
    puts [format "%-8s %14.1f %14.1f %14.1f %14.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

report_eco_timing "before the round"

proc cell_connections {inst} {
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $connections
}

# Record every cell before the repair
remove_fillers
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set location_before($name) [$inst getLocation]
  set connections_before($name) [cell_connections $inst]
}

# Repair setup and hold at both corners with the flow's margins
# The repair is skipped when every end meets both margins, because it would still pad ends that meet hold
# narrowly and so change a clean design on every round.
set setup_margin 0
set hold_margin 0
if {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN]} {
  set setup_margin $::env(SETUP_SLACK_MARGIN)
}
if {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN]} {
  set hold_margin $::env(HOLD_SLACK_MARGIN)
}
global_route -start_incremental
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  repair_timing_helper
} else {
  puts "eco: every end meets the setup margin of $setup_margin and the hold margin of $hold_margin, so nothing is repaired"
}

# Sort the cells that the repair added, resized or connected anew
set added 0
set resized 0
set reconnected 0
set touched_net_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set connections [cell_connections $inst]
  if {![info exists master_before($name)]} {
    incr added
    set moved($name) 1
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
    set moved($name) 1
  } elseif {$connections_before($name) ne $connections} {
    incr reconnected
    lappend touched_net_names {*}[dict values $connections_before($name)]
  } else {
    continue
  }
  lappend touched_net_names {*}[dict values $connections]
}

# Take in the nets of the cells that the repair removed
set removed 0
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
    lappend touched_net_names {*}[dict values $connections_before($name)]
  }
}
puts "eco: the repair added $added cells, resized $resized, connected $reconnected anew and removed $removed"

# Legalize the added and resized cells alone
# Every other cell is locked, so that its wires stay valid, and set back to placed afterwards.
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![info exists moved([$inst getName])]} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
detailed_placement
foreach inst $locked_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take in the nets of every cell that moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists location_before($name)] && $location_before($name) ne [$inst getLocation]} {
    lappend touched_net_names {*}[dict values [cell_connections $inst]]
  }
}
set touched_nets {}
foreach name [lsort -unique $touched_net_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend touched_nets $net
  }
}

# Remove the wires of those nets so that the router connects them again
set destroyed 0
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: removed the wires of $destroyed of [llength $touched_nets] touched nets"

# Route the touched nets
global_route -end_incremental -congestion_report_file $eco_dir/congestion.rpt
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 940 "the ECO left unrouted nets"
}

# Fill the rows and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the patched design
# The database and DEF are written before extraction, which drops the router's patches.
write_db $eco_dir/6_final.odb
write_sdc -no_timestamp $eco_dir/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $eco_dir/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $eco_dir/6_final.v

# Extract the patched design and time it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_dir/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_dir/6_final.spef
}
report_eco_timing "after the round"

puts "eco: $added cells added, $resized resized, $reconnected connected anew, $removed removed, $destroyed nets routed again"
puts "eco: wrote $eco_dir/6_final.odb, .def, .v, .sdc and .spef"
