# Hand-off views

set top $::env(DESIGN_NAME)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Write the timing view of one corner
# Only this corner's libraries are loaded, because with several corners in one session the fast model
# takes the slow clock-to-output. The SDC has no set_driving_cell, which would add the driver's delay
# to every arc of the model.
if {$corner ne ""} {
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  read_db $::env(VIEWS_DB)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]

  # Copy the parasitics of this corner
  # The extraction rules hold a single process corner, so every corner takes the flow's own SPEF.
  set spef_file $views_dir/${top}_$corner.spef
  file copy -force $::env(VIEWS_SPEF) $spef_file
  read_spef $spef_file

  # Zero the source latency, which the model would otherwise carry in every clock arc
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${top}_$corner $views_dir/${top}_$corner.lib
  puts "views: wrote the $corner timing model and parasitics"
  exit
}

# Write the abstract
# The supply pins are the M9 straps of the grid.
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# Copy the layout, netlist and constraints
file copy -force $::env(VIEWS_GDS) $views_dir/$top.gds
file copy -force $::env(VIEWS_NETLIST) $views_dir/$top.v
set sdc_files {}
foreach sdc $::env(VIEWS_MODE_SDC_FILES) {
  file copy -force $sdc $views_dir/[file tail $sdc]
  lappend sdc_files $views_dir/[file tail $sdc]
}

proc file_holds {path patterns} {
  set channel [open $path rb]
  set content [read $channel]
  close $channel
  foreach pattern $patterns {
    if {[string first $pattern $content] >= 0} {
      return 1
    }
  }
  return 0
}

# Check every view and list it
# Each one must be non-empty and name the top. The constraints name no design, so they are held to a clock.
set views [list \
  $views_dir/$top.gds [list $top] \
  $views_dir/$top.lef [list "MACRO $top"] \
  $views_dir/$top.v [list "module $top"] \
]
foreach corner_name $::env(VIEW_CORNERS) {
  lappend views $views_dir/${top}_$corner_name.lib [list "cell (\"$top\")" "cell ($top)"]
  lappend views $views_dir/${top}_$corner_name.spef [list "*DESIGN \"$top\""]
}
foreach sdc $sdc_files {
  lappend views $sdc [list create_clock]
}

set failed 0
puts [format "%-28s %12s  %s" view bytes result]
foreach {path patterns} $views {
  if {![file exists $path]} {
    set bytes 0
    set result "missing"
  } else {
    set bytes [file size $path]
    if {$bytes == 0} {
      set result "empty"
    } elseif {![string match $top* [file tail $path]] || ![file_holds $path $patterns]} {
      set result "wrong content"
    } else {
      set result ok
    }
  }
  puts [format "%-28s %12d  %s" [file tail $path] $bytes $result]
  if {$result ne "ok"} {
    incr failed
  }
}
if {$failed > 0} {
  utl::error FLW 950 "$failed of [expr {[llength $views] / 2}] views are missing, empty or wrong"
}
puts "views: wrote [expr {[llength $views] / 2}] views into $views_dir"
