# Procedures common to the view checks

# Run a command and fail on any warning or error that it prints
proc read_quiet {label command} {
  global failures
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [string trim [sta::redirect_string_end]]
  if {$status} {
    append text "\n$message"
  }
  set text [string trim $text]
  if {$text eq ""} {
    puts "$::prefix: ok    $label"
    return
  }
  puts "$::prefix: FAIL  $label"
  foreach line [split $text "\n"] {
    puts "$::prefix:         $line"
  }
  incr failures
}

# Record a result line, with the condition taken in the caller's scope
proc result {condition text} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "$::prefix: ok    $text"
  } else {
    puts "$::prefix: FAIL  $text"
    incr failures
  }
}

# Read a list of libraries without the kit's own output-pin warning
proc read_libraries {paths} {
  suppress_msg 1212
  foreach path $paths {
    read_liberty $path
  }
  unsuppress_msg 1212
}

# List the nets that have a load and no parasitics
# A driver whose net reaches nothing, such as an unread input or a spare output, has nothing to annotate.
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $text] != 2} {
    error "report_parasitic_annotation gave no counts"
  }
  set nets {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend nets $name
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend nets [get_full_name $net]
    }
  }
  return $nets
}

# Check that every loaded net has parasitics
proc check_annotation {} {
  set nets [unannotated_nets]
  if {[llength $nets]} {
    result 0 "[llength $nets] loaded nets without parasitics, such as [lrange $nets 0 4]"
  } else {
    result 1 "every loaded net annotated"
  }
}

# Write a top module that holds the block as one cell, with the netlist's ports
proc write_block_wrapper {netlist top module path} {
  set channel [open $netlist r]
  set declarations {}
  set connections {}
  set names {}
  set in_top 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^\\s*module\\s+$top\\M" $line]} {
      set in_top 1
    } elseif {$in_top && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
    if {$in_top && [regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections "    .$name\($name\)"
      lappend names $name
    }
  }
  close $channel
  if {![llength $names]} {
    error "no ports of $top in $netlist"
  }
  set channel [open $path w]
  puts $channel "module $module ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $top u_block ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
}
