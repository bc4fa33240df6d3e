# Scoreboard loop slack

foreach name {LOOP_DEF LOOP_SDC LOOP_PARASITICS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "loop slack: FAIL $name is not set"
    exit 1
  }
}
set def_file $::env(LOOP_DEF)
set sdc_file $::env(LOOP_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
  puts "loop slack: FAIL $message"
  exit 1
}

# Pick the first parasitics file that was extracted from this layout
# Each candidate names the DEF it was extracted from, which must be this layout
# or a copy of it, and must not be newer than the parasitics.
if {![file readable $def_file]} {
  fail "cannot read the layout $def_file"
}
set spef_file ""
foreach {candidate source} $::env(LOOP_PARASITICS) {
  if {![file readable $candidate] || ![file readable $source]} {
    puts "loop slack: no parasitics at $candidate"
  } elseif {[file mtime $candidate] < [file mtime $source]} {
    puts "loop slack: $candidate is older than $source, skipped"
  } elseif {[file normalize $source] ne [file normalize $def_file] && [catch {exec cmp -s $source $def_file}]} {
    puts "loop slack: $candidate comes from another layout, skipped"
  } else {
    set spef_file $candidate
    break
  }
}
if {$spef_file eq ""} {
  fail "no parasitics extracted from $def_file"
}

# Read the layout
puts "loop slack: reading $def_file"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Read the slow libraries
suppress_message STA 1212
set nldm $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128} {
  read_liberty $nldm/$macro.lib
}

# Refuse cells that the libraries leave without timing
set untimed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] || [info exists seen($master)]} {
    continue
  }
  set seen($master) 1
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend untimed $master
  }
}
if {[llength $untimed] > 0} {
  fail "no slow Liberty for [join $untimed {, }]"
}

# Read the parasitics with the file's own divider
proc read_parasitics {path} {
  set divider /
  set spef [open $path]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $spef
  sta::set_path_divider $divider
  read_spef $path
  sta::set_path_divider /
}
puts "loop slack: reading $spef_file"
read_parasitics $spef_file

# Constrain with the functional SDC on the built tree
# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model, so the parasitics are read again once it is in.
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
read_parasitics $spef_file

# Find the worst setup path out of the scoreboard and into it
source [file join [file dirname [info script]] loop_paths.tcl]
set worst_path [worst_loop_path]
if {$worst_path eq ""} {
  fail "no constrained path starts or ends at a scoreboard register in $def_file"
}
lassign $worst_path worst worst_start worst_end

# Print the worst path in full
report_checks -from $worst_start -to $worst_end -path_delay max -fields {slew capacitance fanout} -digits 3

puts [format "FIGURE loop_slack_ns %.3f" $worst]
puts "loop slack: PASS (the slack itself is judged by the sign-off timing check)"
