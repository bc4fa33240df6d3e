# Hand-off views

set top $::env(DESIGN_NAME)
set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

# Copy a file's content, following links, so that no view points into the flow's folders
proc copy_content {source target} {
  while {[file type $source] eq "link"} {
    set source [file join [file dirname $source] [file readlink $source]]
  }
  file copy -force $source $target
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Find the first and last character of a pin's group in a model
proc pin_group {text pin} {
  set first [string first "pin(\"$pin\") \{" $text]
  if {$first < 0} {
    utl::error FLW 962 "no pin $pin in the timing model"
  }
  set depth 0
  for {set at [string first "\{" $text $first]} {$at < [string length $text]} {incr at} {
    switch -- [string index $text $at] {
      "\{" {
        incr depth
      }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [list $first $at]
        }
      }
    }
  }
  utl::error FLW 963 "the group of pin $pin has no end"
}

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
  read_sdc $::env(VIEWS_SDC)

  # Copy the parasitics of this corner
  # The extraction rules hold a single process corner, so every corner takes the flow's own SPEF.
  set spef_file $views_dir/${top}_$corner.spef
  copy_content $::env(VIEWS_SPEF) $spef_file
  read_spef $spef_file

  # List this corner's libraries for the read-back
  set channel [open $views_dir/work/libraries_$corner.txt w]
  puts $channel [join $::env([string toupper $corner]_LIB_FILES) "\n"]
  close $channel

  # Zero the source latency, which the model would otherwise carry in every clock arc
  set_clock_latency -source 0 [all_clocks]
  set plain_file $views_dir/work/${top}_$corner.plain.lib
  write_timing_model -library_name ${top}_$corner $plain_file

  # Write the reset inputs' arcs with the first synchronizer stage at zero clock latency
  # A reset input is bounded by set_max_delay -ignore_clock_latency, which a model can't hold. With no
  # latency at the first stage, the pin's setup arc is its wire delay and setup time alone, so the same bound
  # set by the integrator on the pin gives the block's own check. Only these pins are taken from this
  # model, because the zero latency also takes each clock's minimum tree insertion to 0.
  set reset_ports {rst_n presetn}
  foreach port $reset_ports {
    foreach data_pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
      set_clock_latency 0 [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock == 1"]
    }
  }
  set reset_file $views_dir/work/${top}_$corner.reset.lib
  write_timing_model -library_name ${top}_$corner $reset_file

  # Put the reset pins' groups into the first model
  set plain [read_text $plain_file]
  set reset [read_text $reset_file]
  set cell_at [string first "  cell (" $plain]
  if {$cell_at < 0 || [string range $plain 0 $cell_at] ne [string range $reset 0 $cell_at]} {
    utl::error FLW 961 "the two $corner models differ ahead of the cell, so their tables can't be mixed"
  }
  foreach port $reset_ports {
    lassign [pin_group $plain $port] first last
    set plain [string replace $plain $first $last [string range $reset {*}[pin_group $reset $port]]]
  }
  set channel [open $views_dir/${top}_$corner.lib w]
  puts -nonewline $channel $plain
  close $channel
  puts "views: wrote the $corner timing model and parasitics"
  exit
}

# Write the abstract
# The supply pins are the M9 straps of the grid.
read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef

# Copy the layout and netlist
copy_content $::env(VIEWS_GDS) $views_dir/$top.gds
copy_content $::env(VIEWS_NETLIST) $views_dir/$top.v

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
# Each one must be non-empty and name the top.
set views [list \
  $views_dir/$top.gds [list $top] \
  $views_dir/$top.lef [list "MACRO $top"] \
  $views_dir/$top.v [list "module $top"] \
]
foreach corner_name $::env(VIEW_CORNERS) {
  lappend views $views_dir/${top}_$corner_name.lib [list "cell (\"$top\")" "cell ($top)"]
  lappend views $views_dir/${top}_$corner_name.spef [list "*DESIGN \"$top\""]
}
foreach mode $::env(VIEW_MODES) {
  lappend views $views_dir/${top}_$mode.sdc [list "current_design $top"]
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
