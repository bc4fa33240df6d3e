# Timing views read back in the timer

source [file join [file dirname [info script]] views_common.tcl]
set prefix readback
set failures 0
set top $::env(READBACK_TOP)
set views_dir $::env(VIEWS_DIR)
set corner $::env(READBACK_CORNER)

if {$::env(READBACK_PART) eq "model"} {
  # Read the model alone and hang it under a top with the netlist's ports
  set model ${top}_$corner
  read_quiet "Liberty $model.lib reads" [list read_liberty $views_dir/$model.lib]
  set wrapper $views_dir/work/${model}_top.v
  write_block_wrapper $views_dir/$top.v $top ${model}_top $wrapper
  read_verilog $wrapper
  read_quiet "$model links to every port of the netlist" [list link_design ${model}_top]

  # Count the model's arcs by role
  set cell [lindex [get_lib_cells $model/$top] 0]
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  dict for {role count} $roles {
    puts [format "readback: %-20s %5d arcs" $role $count]
  }
  result {[dict exists $roles setup] && [dict exists $roles hold] && [dict exists $roles "Reg Clk to Q"]} \
    "$model has setup, hold and clock-to-output arcs"
} else {
  # Read the netlist with the kit's libraries of this corner
  set channel [open $views_dir/work/libraries_$corner.txt r]
  set libraries [read $channel]
  close $channel
  read_libraries $libraries
  read_verilog $views_dir/$top.v
  read_quiet "$top.v links" [list link_design $top]

  # Read the parasitics and check that every loaded net has them
  read_quiet "${top}_$corner.spef reads" [list read_spef $views_dir/${top}_$corner.spef]
  check_annotation

  # Read one mode's constraints
  set mode $::env(READBACK_MODE)
  read_quiet "${top}_$mode.sdc reads" [list read_sdc $views_dir/${top}_$mode.sdc]
  puts [format "readback: %s at %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

if {$failures} {
  puts "readback: FAIL $failures timing checks at $corner"
  exit 1
}
puts "readback: the $::env(READBACK_PART) views of $corner read back"
