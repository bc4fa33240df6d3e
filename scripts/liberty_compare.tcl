# Timing model against the routed netlist

source [file join [file dirname [info script]] views_common.tcl]
set prefix compare
set failures 0
set top $::env(COMPARE_TOP)
set part $::env(COMPARE_PART)
set corner $::env(COMPARE_CORNER)
set views_dir $::env(COMPARE_VIEWS)
set work_dir $::env(COMPARE_DIR)
set model ${top}_$corner

# Port groups of the interface
set port_groups {
  weight     {in {w_valid w_data[*] w_scale[*] w_tag[*]} out {w_ready}}
  activation {in {a_valid a_data[*] a_scale[*]} out {a_ready}}
  result     {in {r_ready} out {r_valid r_data[*]}}
  apb        {in {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]} out {apb_rdata[*] apb_ready apb_slverr}}
  scan       {in {scan_en scan_in[*]} out {scan_out[*]}}
  rst_n      {in {rst_n}}
  presetn    {in {presetn}}
}

# Read the kit's libraries of this corner, which the drivers come from
set channel [open $views_dir/work/libraries_$corner.txt r]
set libraries [read $channel]
close $channel
read_libraries $libraries

# Read the block as its model, or as the routed netlist with its parasitics
if {$part eq "model"} {
  read_quiet "$model.lib reads" [list read_liberty $views_dir/$model.lib]
  set wrapper $work_dir/${model}_top.v
  write_block_wrapper $views_dir/$top.v $top ${model}_top $wrapper
  read_verilog $wrapper
  read_quiet "$model links under a top with the netlist's ports" [list link_design ${model}_top]
} else {
  read_verilog $views_dir/$top.v
  read_quiet "$top.v links" [list link_design $top]
  read_quiet "${top}_$corner.spef reads" [list read_spef $views_dir/${top}_$corner.spef]
  check_annotation
}

# Count the port delays from the clock pins in both sessions
# The model has no inner pin for the reference pins to name. The design name goes too, since the model's
# session has a top of its own.
set channel [open $views_dir/${top}_func.sdc r]
set constraints [read $channel]
close $channel
regsub -all { -reference_pin \[get_pins \{[^\}]*\}\]} $constraints {} constraints
regsub -all -line {^current_design .*$} $constraints {} constraints
set sdc_file $work_dir/func_from_clock_pins_$part.sdc
set channel [open $sdc_file w]
puts -nonewline $channel $constraints
close $channel
read_quiet "func constraints counted from the clock pins read" [list read_sdc $sdc_file]

# Find the worst slack of each port group, each way
set slacks {}
dict for {group directions} $port_groups {
  dict for {direction names} $directions {
    set ports [get_ports $names]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {side check} {max setup min hold} {
      set worst none
      foreach end [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks [list $group $direction $check] $worst
    }
  }
}
set channel [open $work_dir/${part}_$corner.slacks w]
puts $channel $slacks
close $channel

# Tabulate model against netlist once both are timed
# The model may be pessimistic by up to 2% of the shortest period, and optimistic by at most 2 ps.
if {$part eq "netlist"} {
  set channel [open $work_dir/model_$corner.slacks r]
  set model_slacks [read $channel]
  close $channel
  set shortest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {sta::time_sta_ui [$clock period]}]]
  set optimistic_limit 2.0
  set pessimistic_limit [expr {$shortest * 0.02}]
  puts [format "compare: %-10s %-9s %-5s %-6s %9s %9s %8s" group direction check corner model netlist diff]
  dict for {key netlist_slack} $slacks {
    lassign $key group direction check
    set model_slack [dict get $model_slacks $key]
    if {$model_slack eq "none" || $netlist_slack eq "none"} {
      set passed [expr {$model_slack eq $netlist_slack}]
      puts [format "compare: %-10s %-9s %-5s %-6s %9s %9s %8s  %s" $group $direction $check $corner \
        $model_slack $netlist_slack - [expr {$passed ? "ok" : "FAIL"}]]
    } else {
      set difference [expr {$model_slack - $netlist_slack}]
      set passed [expr {$difference <= $optimistic_limit && -$difference <= $pessimistic_limit}]
      set verdict [expr {!$passed ? "FAIL" : abs($difference) > $optimistic_limit ? "ok, pessimistic" : "ok"}]
      puts [format "compare: %-10s %-9s %-5s %-6s %9.1f %9.1f %8.1f  %s" $group $direction $check $corner \
        $model_slack $netlist_slack $difference $verdict]
    }
    if {!$passed} {
      incr failures
    }
  }
}

if {$failures} {
  puts "compare: FAIL $failures checks of the $corner model"
  exit 1
}
puts "compare: the $part session of $corner is done"
