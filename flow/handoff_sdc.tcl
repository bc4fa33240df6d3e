# Stand-alone constraints of one mode

set top $::env(DESIGN_NAME)
set mode $::env(VIEW_MODE)
set views_dir $::env(VIEWS_DIR)
set corners {slow fast}

# Load both corners
# The reference pin is then the register nearest the mean arrival at both, so one file serves setup and hold.
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF)
}

# Read the mode on the built clock tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

# Resolve each clock's arrival
set header {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    utl::error FLW 960 "$mode: $name has no built tree to take its arrival from"
  }
  set pin [lindex $words $at+1]
  set sinks [::clock_arrival::sinks $name]
  lappend header "# $name: reference pin [get_full_name $pin]"
  foreach corner $corners {
    set pins [dict get $sinks $corner]
    lappend header [format "#   %-4s mean arrival %.1f ps over %d registers, reference pin %.1f ps" \
      $corner [::clock_arrival::mean $pins] [dict size $pins] [dict get $pins $pin]]
  }
}

# Write the constraints as the timer holds them
set body_file $views_dir/work/${top}_$mode.body.sdc
write_sdc -no_timestamp -digits 6 $body_file
set channel [open $body_file r]
set body [split [read $channel] "\n"]
close $channel

# Clean the writer's output
# Its stamp lists the libraries of both corners, and each driving cell names the slow library, which a
# fast session lacks. The fast copy of each SRAM library repeats the macro derates.
set lines {}
set derates {}
foreach line $body {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  lappend lines $line
}

# Write the title and the arrivals ahead of the constraints
set sdc_file $views_dir/${top}_$mode.sdc
set channel [open $sdc_file w]
puts $channel "# Naxos-GEMV $mode mode, routed block"
puts $channel "#"
puts $channel "# Port delays count from the clock's mean arrival at the registers, which each reference pin"
puts $channel "# stands for. Times are in ps."
foreach line $header {
  puts $channel $line
}
puts $channel ""
puts $channel [join $lines "\n"]
close $channel
puts "views: wrote the stand-alone $mode constraints"
