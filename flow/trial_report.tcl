# Trial report at placement and global route

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRIAL_STAGE).odb $::env(TRIAL_STAGE).sdc
source $::env(TRIAL_LOOP_PATHS)

# Estimate the wires of the stage
# Placement has no clock tree yet, so its clocks stay ideal; after the tree they are propagated.
if {$::env(TRIAL_STAGE) eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_operating_conditions -analysis_type on_chip_variation

# Report setup at SS and hold at FF
puts "trial: stage $::env(TRIAL_STAGE)"
puts [format "FIGURE setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts [format "FIGURE setup_tns_ps %.1f" [total_negative_slack -max -corner slow]]
puts [format "FIGURE hold_wns_ps %.1f" [worst_slack -min -corner fast]]

# Report the scoreboard loop and the worst paths
set loop [worst_loop_path]
if {$loop ne ""} {
  puts [format "FIGURE loop_slack_ps %.1f" [expr {[lindex $loop 0] * 1000.0}]]
}

# Report the SLVT share of the standard cells, fill, tap and decap cells left out as in the own check
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt
  }
}
puts [format "FIGURE cells %d" $cells]
puts [format "FIGURE slvt_share_pct %.2f" [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout capacitance} -digits 1

# Keep the routed guess of the stage for the congestion picture
if {[info exists ::env(TRIAL_DEF)] && $::env(TRIAL_DEF) ne ""} {
  write_def $::env(TRIAL_DEF)
  puts "trial: wrote $::env(TRIAL_DEF)"
}
