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

# Add a value to a dictionary entry that may not exist yet
proc add_to {name key value} {
  upvar 1 $name table
  if {[dict exists $table $key]} {
    set value [expr {[dict get $table $key] + $value}]
  }
  dict set table $key $value
}

# Find the Elmore delay in ps of each input port's net to its latest load
# Coupling capacitance counts as grounded, and each load pin takes its larger capacitance.
proc input_wire_delays {spef_file} {
  set channel [open $spef_file r]
  set delays {}
  set section ""
  set port ""
  while {[gets $channel line] >= 0} {
    set fields [regexp -inline -all {\S+} $line]
    set keyword [lindex $fields 0]
    switch -- $keyword {
      *D_NET {
        set section ""
        set port ""
        set caps {}
        set loads {}
        set resistors {}
        continue
      }
      *CONN - *CAP - *RES {
        set section $keyword
        continue
      }
      *END {
        if {$port ne ""} {
          dict set delays $port [elmore_to_last_load $port $caps $resistors $loads]
        }
        set section ""
        set port ""
        continue
      }
    }
    switch -- $section {
      *CONN {
        if {$keyword eq "*P" && [lindex $fields 2] eq "I"} {
          set port [lindex $fields 1]
        } elseif {$keyword eq "*I" && [lindex $fields 2] eq "I"} {
          set pin_name [lindex [split [lindex $fields 1] :] end]
          set lib_pins [get_lib_pins -quiet */[lindex $fields 4]/$pin_name]
          if {![llength $lib_pins]} {
            utl::error FLW 964 "no library pin for [lindex $fields 1] of [lindex $fields 4]"
          }
          set capacitance 0.0
          foreach lib_pin $lib_pins {
            set capacitance [expr {max($capacitance, [get_property $lib_pin capacitance])}]
          }
          dict set loads [lindex $fields 1] [expr {$capacitance * 1e-3}]
        }
      }
      *CAP {
        add_to caps [lindex $fields 1] [lindex $fields end]
      }
      *RES {
        lappend resistors [lrange $fields 1 3]
      }
    }
  }
  close $channel
  return $delays
}

# Sum R times downstream C from the root along a spanning tree
# A resistor that closes a loop is left out, which can only lengthen the delay. R is in ohm and C in pF.
proc elmore_to_last_load {root caps resistors loads} {
  dict for {node capacitance} $loads {
    add_to caps $node $capacitance
  }
  set neighbours {}
  foreach resistor $resistors {
    lassign $resistor from to ohms
    dict lappend neighbours $from [list $to $ohms]
    dict lappend neighbours $to [list $from $ohms]
  }
  set parent [dict create $root {}]
  set order [list $root]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    if {![dict exists $neighbours $node]} {
      continue
    }
    foreach pair [dict get $neighbours $node] {
      lassign $pair next ohms
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $ohms]
        lappend order $next
      }
    }
  }
  set downstream {}
  foreach node [lreverse $order] {
    add_to downstream $node [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
    set up [dict get $parent $node]
    if {$up ne ""} {
      add_to downstream [lindex $up 0] [dict get $downstream $node]
    }
  }
  set delay [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up ohms
    dict set delay $node [expr {[dict get $delay $up] + $ohms * [dict get $downstream $node]}]
  }
  set worst 0.0
  dict for {node capacitance} $loads {
    if {![dict exists $delay $node]} {
      utl::error FLW 965 "load $node of port $root has no resistive path to the port"
    }
    set worst [expr {max($worst, [dict get $delay $node])}]
  }
  return $worst
}

# Add a shift to every entry of the named tables in one timing group
proc shift_tables {lines tables shift} {
  set result {}
  set in_table 0
  foreach line $lines {
    if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> name]} {
      set in_table [expr {$name in $tables}]
    } elseif {[regexp {^\s*\}} $line]} {
      set in_table 0
    } elseif {$in_table && [regexp {^(.*")([^"]*)(".*)$} $line -> head numbers tail]} {
      set shifted [lmap value [split $numbers ,] {format %.2f [expr {$value + $shift}]}]
      set line $head[join $shifted ,]$tail
    }
    lappend result $line
  }
  return $result
}

# Take the wire behind each input pin out of the model's early side
# A model pin holds its whole net as one capacitance, so the integrator's timer counts the driver's delay
# into all of it on top of the wire delay that the arcs already hold. The excess is at most the wire's delay,
# which its Elmore delay bounds, so early arcs from a clock pin lose it and setup and hold requirements gain
# it. The reset pins keep their setup arcs, because their bound ignores the clock latency.
proc bound_early_side {text wire_delays skip_pins} {
  set output {}
  set group {}
  set depth 0
  set pin ""
  set shifted 0
  set first_values {}
  foreach line [split $text "\n"] {
    if {$depth == 0} {
      regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
      } else {
        lappend output $line
      }
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set related $pin
    set type combinational
    regexp {related_pin : "([^"]+)"} [join $group "\n"] -> related
    regexp {timing_type : (\w+)} [join $group "\n"] -> type
    set early [expr {[lsearch -regexp $group {sdf_cond}] >= 0}]
    if {$type in {rising_edge falling_edge}} {
      regexp {values\("([-0-9.e]+)} [join $group "\n"] -> first_value
      dict set first_values $pin $related $type $early $first_value
    }
    set tables {}
    switch -glob -- $type {
      rising_edge - falling_edge {
        if {$early} {
          set tables {cell_rise cell_fall}
          set wire_pin $related
          set sign -1
        }
      }
      min_clock_tree_path {
        set tables {cell_rise cell_fall}
        set wire_pin $pin
        set sign -1
      }
      setup_* {
        if {$pin ni $skip_pins} {
          set tables {rise_constraint fall_constraint}
          set wire_pin $related
          set sign 1
        }
      }
      hold_* {
        set tables {rise_constraint fall_constraint}
        set wire_pin $pin
        set sign 1
      }
    }
    if {[llength $tables]} {
      if {![dict exists $wire_delays $wire_pin]} {
        utl::error FLW 966 "no wire delay for pin $wire_pin of the timing model"
      }
      set shift [expr {$sign * ceil([dict get $wire_delays $wire_pin] * 100.0) / 100.0}]
      if {$shift != 0} {
        set group [shift_tables $group $tables $shift]
        incr shifted
      }
    }
    lappend output {*}$group
    set group {}
  }

  # Check that the groups taken as early are the shorter ones
  dict for {pin arcs} $first_values {
    dict for {related types} $arcs {
      dict for {type sides} $types {
        if {[dict size $sides] != 2 || [dict get $sides 1] > [dict get $sides 0]} {
          utl::error FLW 967 "the $type arcs from $related to $pin are not one early and one late"
        }
      }
    }
  }
  return [list [join $output "\n"] $shifted]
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

  # Bound the early side by each input pin's wire delay
  set wire_delays [input_wire_delays $spef_file]
  lassign [bound_early_side $plain $wire_delays $reset_ports] plain shifted
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set clock_pin [get_full_name $source]
      puts [format "views: %s wire delay %.2f ps" $clock_pin [dict get $wire_delays $clock_pin]]
    }
  }
  set longest [lrange [lsort -stride 2 -index 1 -real -decreasing $wire_delays] 0 1]
  puts [format "views: longest input wire %s at %.2f ps, %d timing groups shifted" {*}$longest $shifted]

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
