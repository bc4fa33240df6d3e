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

# Find the worst slack of each port, each way
# A group's slack is the worst of its ports. Each port is also judged alone, so that one wrong arc shows
# even where another port of the group is worse.
set slacks {}
set port_count 0
dict for {group directions} $port_groups {
  dict for {direction names} $directions {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach port [get_ports $names] {
      incr port_count
      foreach {side check} {max setup min hold} {
        set worst none
        foreach end [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "none" || $slack < $worst} {
            set worst $slack
          }
        }
        dict set slacks [list $group $direction $check] [get_full_name $port] $worst
      }
    }
  }
}
set channel [open $work_dir/${part}_$corner.slacks w]
puts $channel $slacks
close $channel
puts "compare: timed $port_count ports of the $part at $corner"

proc worst_of {values} {
  set worst none
  foreach value $values {
    if {$value ne "none" && ($worst eq "none" || $value < $worst)} {
      set worst $value
    }
  }
  return $worst
}

proc number {value} {
  return [expr {$value eq "none" ? "none" : [format %.1f $value]}]
}

# Tabulate model against netlist once both are timed
# The model may be pessimistic by up to 2% of the shortest period, and optimistic by at most 2 ps, on the
# group's worst slack and on every port.
if {$part eq "netlist"} {
  set channel [open $work_dir/model_$corner.slacks r]
  set model_slacks [read $channel]
  close $channel
  set shortest [tcl::mathfunc::min {*}[lmap clock [all_clocks] {sta::time_sta_ui [$clock period]}]]
  set optimistic_limit 2.0
  set pessimistic_limit [expr {$shortest * 0.02}]
  puts [format "compare: %-10s %-9s %-5s %-6s %9s %9s %8s %17s" group direction check corner model netlist diff \
    "ports low..high"]
  dict for {key netlist_ports} $slacks {
    lassign $key group direction check
    set model_ports [dict get $model_slacks $key]
    set model_slack [worst_of [dict values $model_ports]]
    set netlist_slack [worst_of [dict values $netlist_ports]]
    set notes {}

    # Judge each port
    set lowest none
    set highest none
    dict for {port netlist_port} $netlist_ports {
      set model_port [dict get $model_ports $port]
      if {$model_port eq "none" || $netlist_port eq "none"} {
        if {$model_port ne $netlist_port} {
          lappend notes "$port timed in one session only"
        }
        continue
      }
      set difference [expr {$model_port - $netlist_port}]
      if {$lowest eq "none" || $difference < [lindex $lowest 0]} {
        set lowest [list $difference $port]
      }
      if {$highest eq "none" || $difference > [lindex $highest 0]} {
        set highest [list $difference $port]
      }
    }
    if {$highest ne "none" && [lindex $highest 0] > $optimistic_limit} {
      lappend notes [format "%s optimistic by %.1f" [lindex $highest 1] [lindex $highest 0]]
    }
    if {$lowest ne "none" && -[lindex $lowest 0] > $pessimistic_limit} {
      lappend notes [format "%s pessimistic by %.1f" [lindex $lowest 1] [expr {-[lindex $lowest 0]}]]
    }

    # Judge the group's worst slack
    if {$model_slack eq "none" || $netlist_slack eq "none"} {
      set difference -
      if {$model_slack ne $netlist_slack} {
        lappend notes "group timed in one session only"
      }
    } else {
      set difference [format %.1f [expr {$model_slack - $netlist_slack}]]
      if {$difference > $optimistic_limit || -$difference > $pessimistic_limit} {
        lappend notes "group worst out of bounds"
      }
    }
    set range [expr {$lowest eq "none" ? "-" : [format "%.1f..%.1f" [lindex $lowest 0] [lindex $highest 0]]}]
    if {[llength $notes]} {
      set verdict "FAIL ([join $notes {, }])"
      incr failures
    } elseif {$difference ne "-" && -$difference > $optimistic_limit} {
      set verdict "ok, pessimistic"
    } else {
      set verdict ok
    }
    puts [format "compare: %-10s %-9s %-5s %-6s %9s %9s %8s %17s  %s" $group $direction $check $corner \
      [number $model_slack] [number $netlist_slack] $difference $range $verdict]
  }
}

if {$failures} {
  puts "compare: FAIL $failures checks of the $corner model"
  exit 1
}
puts "compare: the $part session of $corner is done"
