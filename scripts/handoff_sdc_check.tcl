# Stand-alone constraints against sign-off

package require json
source [file join [file dirname [info script]] views_common.tcl]
set prefix handoff
set failures 0
set top $::env(CHECK_TOP)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set signoff $::env(CHECK_SIGNOFF)
set views_dir $::env(CHECK_VIEWS)
set timing_dir $signoff/timing/$mode/$corner
puts "handoff: $mode at $corner against $signoff"

proc read_file {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Stop on a missing input, which fails the check
foreach path [list $timing_dir/sta.tcl $timing_dir/setup.rpt $timing_dir/hold.rpt $timing_dir/effective.sdc \
                $signoff/report.json $signoff/parasitics/$corner.spef $views_dir/$top.v $views_dir/${top}_$mode.sdc] {
  if {![file readable $path]} {
    puts "handoff: FAIL $path is missing"
    exit 1
  }
}

# Take the libraries from sign-off's own timing script
if {![regexp {set ::so::libs (\[list [^\]]*\])} [read_file $timing_dir/sta.tcl] -> libraries]} {
  puts "handoff: FAIL no library list in $timing_dir/sta.tcl"
  exit 1
}
set libraries [subst $libraries]

# Read the hand-off netlist with sign-off's parasitics
read_libraries $libraries
read_verilog $views_dir/$top.v
read_quiet "$top.v links" [list link_design $top]
read_quiet "sign-off's $corner.spef reads" [list read_spef $signoff/parasitics/$corner.spef]
check_annotation

# Read the stand-alone constraints, with sign-off's analysis settings
read_quiet "${top}_$mode.sdc reads" [list read_sdc $views_dir/${top}_$mode.sdc]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance fF -resistance kohm

# Compare the constraints as the timer holds them with sign-off's
# Reference pins may differ, since sign-off takes the register nearest the mean at its one corner.
proc held_lines {text} {
  set lines {}
  set joined ""
  foreach line [split $text "\n"] {
    if {[regexp {\\$} $line]} {
      append joined [string range $line 0 end-1]
      continue
    }
    set line [string trim "$joined$line"]
    set joined ""
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    regsub -all {\s+} $line " " line
    regsub -all {(-reference_pin) \[get_pins \{[^\}]*\}\]} $line {\1 PIN} line
    lappend lines $line
  }
  return [lsort $lines]
}
set held_file $::env(CHECK_DIR)/${mode}_$corner.held.sdc
write_sdc -no_timestamp -digits 6 $held_file
set ours [held_lines [read_file $held_file]]
set theirs [held_lines [read_file $timing_dir/effective.sdc]]
set only_ours {}
set only_theirs {}
foreach line $ours {
  dict incr only_ours $line
}
foreach line $theirs {
  if {[dict exists $only_ours $line] && [dict get $only_ours $line] > 0} {
    dict incr only_ours $line -1
  } else {
    lappend only_theirs $line
  }
}
set only_ours [dict keys [dict filter $only_ours value {[1-9]*}]]
set kinds {}
foreach line $theirs {
  dict incr kinds [lindex [split $line " "] 0]
}
puts "handoff: sign-off holds [llength $theirs] constraints:\
  [join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }]"
result {[llength $only_ours] == 0 && [llength $only_theirs] == 0} \
  "every constraint that sign-off holds is held, and no other ([llength $only_theirs] lost, [llength $only_ours] added)"
foreach line [lrange $only_theirs 0 4] {
  puts "handoff:         lost: $line"
}
foreach line [lrange $only_ours 0 4] {
  puts "handoff:         added: $line"
}

# Find the worst slack of each path group in a report
proc group_slacks {text} {
  set slacks {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^Path Group: (.*)$} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      if {![dict exists $slacks $group] || $slack < [dict get $slacks $group]} {
        dict set slacks $group $slack
      }
      set group ""
    }
  }
  return $slacks
}

# Allow 2% of the group's clock period, or of the shortest period for a group of exceptions
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [sta::time_sta_ui [$clock period]]
}
set shortest [tcl::mathfunc::min {*}[dict values $periods]]
set figures [dict get [json::json2dict [read_file $signoff/report.json]] figures]

# Compare the worst slack of each clock with sign-off's
puts [format "handoff: %-5s %-6s %-11s %-6s %10s %10s %8s %8s" mode corner group check \
  "sign-off" "hand-off" diff limit]
foreach {side check report} {max setup setup.rpt min hold hold.rpt} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 1 -digits 4
  set ours [group_slacks [sta::redirect_string_end]]
  set theirs [group_slacks [read_file $timing_dir/$report]]
  dict set ours all [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  dict set theirs all [dict get $figures ${check}_slack_${mode}_${corner}_ns]
  foreach group [lsort -unique [concat [dict keys $theirs] [dict keys $ours]]] {
    set period [expr {[dict exists $periods $group] ? [dict get $periods $group] : $shortest}]
    set limit [expr {$period * $::env(CHECK_TOLERANCE_PCT) / 100.0}]
    if {![dict exists $ours $group] || ![dict exists $theirs $group]} {
      set signoff_slack [expr {[dict exists $theirs $group] ? [dict get $theirs $group] : "none"}]
      set handoff_slack [expr {[dict exists $ours $group] ? [dict get $ours $group] : "none"}]
      result 0 "$mode $corner $group $check: sign-off $signoff_slack ns, hand-off $handoff_slack ns"
      continue
    }
    set difference [expr {[dict get $ours $group] - [dict get $theirs $group]}]
    set passed [expr {abs($difference) <= $limit}]
    puts [format "handoff: %-5s %-6s %-11s %-6s %10.1f %10.1f %8.1f %8.1f  %s" $mode $corner $group $check \
      [expr {[dict get $theirs $group] * 1000}] [expr {[dict get $ours $group] * 1000}] \
      [expr {$difference * 1000}] [expr {$limit * 1000}] [expr {$passed ? "ok" : "FAIL"}]]
    if {!$passed} {
      incr failures
    }
  }
}

if {$failures} {
  puts "handoff: FAIL $failures checks of the $mode constraints at $corner"
  exit 1
}
puts "handoff: the $mode constraints give sign-off's timing at $corner"
