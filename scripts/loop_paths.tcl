# Scoreboard loop paths

# Find the worst functional setup path out of or into the scoreboard's registers
# Chain hops into SI pins are shift paths and are left out, so the figure is the functional loop's. Returns
# {slack_ns start_pin end_pin}, or an empty list when no constrained path touches the scoreboard.
proc worst_loop_path {} {
  set registers {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[regexp {^u_scoreboard[./]} $name] && ![string match ICG* [get_property $cell ref_name]]} {
      lappend registers $cell
    }
  }
  puts "loop slack: [llength $registers] registers in u_scoreboard"
  if {[llength $registers] == 0} {
    return {}
  }
  set data_pins {}
  foreach pin [get_pins -of_objects $registers] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend data_pins $pin
    }
  }
  set worst {}
  foreach {label options} [list "out of" [list -from $registers] "into" [list -to $data_pins]] {
    set found ""
    foreach path_end [find_timing_paths {*}$options -path_delay max -group_path_count 1000 \
                        -endpoint_path_count 1 -sort_by_slack] {
      if {![string match */SI [get_full_name [$path_end pin]]]} {
        set found $path_end
        break
      }
    }
    if {$found eq ""} {
      puts "loop slack: no constrained path $label the scoreboard"
      continue
    }
    set slack_ns [expr {[$found slack] * 1e9}]
    set start_pin [[[$found path] start_path] pin]
    set end_pin [$found pin]
    puts [format "loop slack: worst path %s the scoreboard %.3f ns, %s to %s" $label $slack_ns \
      [get_full_name $start_pin] [get_full_name $end_pin]]
    if {$worst eq "" || $slack_ns < [lindex $worst 0]} {
      set worst [list $slack_ns $start_pin $end_pin]
    }
  }
  return $worst
}
