# Placed views

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the DEF for the early sign-off run and the netlist for equivalence
# Tap cells carry no logic and have no model, so they stay out of the netlist.
file mkdir [file dirname $::env(FLOW_DEF)]
write_def $::env(FLOW_DEF)
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(FLOW_NETLIST)
puts "flow: wrote $::env(FLOW_DEF) and $::env(FLOW_NETLIST)"
