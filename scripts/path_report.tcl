# Worst paths by kind

proc fail {message} {
  puts "path report: FAIL $message"
  exit 1
}

foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC PATHS_MODE PATHS_CORNER PATHS_TABLE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
if {$mode ni {func shift}} {
  fail "mode $mode is neither func nor shift"
}

# Setup is judged at SS and hold at FF.
switch -- $corner {
  SS { set side max; set check setup }
  FF { set side min; set check hold }
  default { fail "corner $corner is neither SS nor FF" }
}
foreach name {PATHS_DEF PATHS_SPEF PATHS_SDC} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}
if {[file mtime $::env(PATHS_SPEF)] < [file mtime $::env(PATHS_DEF)]} {
  fail "$::env(PATHS_SPEF) is older than the layout $::env(PATHS_DEF)"
}

# Read the layout
puts "path report: reading $::env(PATHS_DEF)"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PATHS_DEF)

# Copy a sequential library without the open-gate condition of the clock gates
# Sign-off times the clock gates' CLK to GCLK arc of an open gate without its
# when condition. With the condition kept, the gated registers' clock arrivals
# move in shift mode, the reference register of the port delays changes and the
# slacks differ from sign-off's by up to 2 ps.
proc copy_without_gate_condition {source target} {
  set input [open $source]
  set output [open $target w]
  set type ""
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string first "\{" $line] >= 0} {
      set type ""
    }
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    if {[string match combinational* $type] && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"} $line]} {
      incr dropped
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}

# Read the corner's libraries, every threshold voltage as in sign-off
# The SRAM views are typical only, so every path through a macro is an estimate.
puts "path report: reading the $corner libraries"
suppress_message STA 1212
set nldm $platform/lib/NLDM
set liberty_dir [file rootname $::env(PATHS_TABLE)]_liberty
file mkdir $liberty_dir
foreach vt {RVT LVT SLVT} {
  set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if {[copy_without_gate_condition $nldm/$sequential $liberty_dir/$sequential] == 0} {
    fail "no clock gate arc with a when condition in $sequential"
  }
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $liberty_dir/$sequential
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram_256x128} {
  read_liberty $nldm/$macro.lib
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
puts "path report: reading $::env(PATHS_SPEF)"
read_parasitics $::env(PATHS_SPEF)

# Refuse parasitics that leave a loaded net of this layout out
# The timer's annotation report also names drivers of unused outputs and
# unread ports, which have no net to extract, so only drivers with a load count.
proc loads {pin} {
  set count 0
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    if {[$iterator next] ne $pin} {
      incr count
    }
  }
  $iterator finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $annotation] != 2} {
  fail "cannot read the parasitic annotation report"
}
set unannotated {}
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $annotation] {
  set pin [sta::find_pin $name]
  if {$pin in {NULL {}} || [loads $pin] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers have no parasitics in $::env(PATHS_SPEF), first [lindex $unannotated 0]"
}

# Constrain the built clock tree as sign-off does
# The SDC asks for clock arrivals, after which the timer keeps each net's
# reduced model, so the parasitics are read again once it is in.
set ::clock_tree_built 1
source $::env(PATHS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics $::env(PATHS_SPEF)

# Sort the registers and macros by block
proc is_macro {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

set flops {}
set macros {}
set macro_names {}
foreach cell [all_registers -cells] {
  if {[is_macro $cell]} {
    lappend macros $cell
    lappend macro_names [get_full_name $cell]
  } elseif {![string match ICG* [get_property $cell ref_name]]} {
    lappend flops $cell
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $macro_names} {
    fail "macro [$inst getName] is no register of the timer"
  }
}
puts "path report: [llength $flops] flops and [llength $macros] macros"

set clock_pin [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin [get_full_name [$pin instance]] $pin
}

proc matching {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    fail "no instance matches $pattern"
  }
  return $found
}

# Data pins of flops, and every macro input except the clock
proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set name [get_property $pin lib_pin_name]
    if {[is_macro [$pin instance]]} {
      if {$name ne "clk"} {
        lappend pins $pin
      }
    } elseif {$name eq "D"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ports {patterns} {
  set found [get_ports -quiet $patterns]
  if {[llength $found] == 0} {
    fail "no port matches $patterns"
  }
  return $found
}

# Functional endpoints leave out scan inputs and clock gate enables.
set functional_ends [concat [data_pins [concat $flops $macros]] [all_outputs]]

set lanes [matching $flops {^g_lane\[\d+\]\.u_lane\.}]
set row_accum [matching $flops {^u_row_accum\.}]
set scalers [matching $flops {^u_scale\d+\.}]
set reducer [matching $flops {^u_reducer\.}]
set sequencer [matching $flops {^u_tile_seq\.}]
set scoreboard [matching $flops {^u_scoreboard\.}]
set weight_banks [matching $macros {^u_bank\d+\.}]
set scale_banks [matching $macros {^u_bank\d+_scale\.}]
set activation [matching $macros {^u_act_loader\.}]
set broadcast [matching $flops {^u_act_loader\.act_rd_data\[}]
set lane_weights [matching $flops {^u_tile_seq\.g_\w+\.weight\[}]
set merge_banks [matching $macros {^u_merge_buf\.}]

# Kinds of path, each with the checks that apply and its search
# The crossings and the reset inputs have a set_max_delay bound and no hold check.
set kinds {}
if {$mode eq "func"} {
  lappend kinds \
    "lane pipeline" {setup hold} [list -from $lanes -to [data_pins $lanes]] \
    "row accumulator" {setup hold} [list -from $row_accum -to [data_pins $row_accum]] \
    "block scaling" {setup hold} [list -from $scalers -to [data_pins $scalers]] \
    "reducer" {setup hold} [list -from $reducer -to [data_pins $reducer]] \
    "tile sequencer" {setup hold} [list -from $sequencer -to [data_pins $sequencer]] \
    "scoreboard loop" {setup hold} [list -from $scoreboard -to $functional_ends] \
    "scoreboard loop" {setup hold} [list -to [data_pins $scoreboard]] \
    "activation read" {setup hold} [list -from $activation -to $functional_ends] \
    "activation broadcast" {setup hold} [list -from $broadcast -to [data_pins $lanes]] \
    "weights to lanes" {setup hold} [list -from $lane_weights -to [data_pins $lanes]] \
    "weight bank read" {setup hold} [list -from $weight_banks -to $functional_ends] \
    "scale bank read" {setup hold} [list -from $scale_banks -to $functional_ends] \
    "merge buffer read" {setup hold} [list -from $merge_banks -to $functional_ends] \
    "weight bank write" {setup hold} [list -to [data_pins $weight_banks]] \
    "scale bank write" {setup hold} [list -to [data_pins $scale_banks]] \
    "activation write" {setup hold} [list -to [data_pins $activation]] \
    "merge buffer write" {setup hold} [list -to [data_pins $merge_banks]] \
    "weight in" {setup hold} [list -from [ports {w_valid w_data[*] w_scale[*] w_tag[*]}] -to $functional_ends] \
    "weight out" {setup hold} [list -to [ports w_ready]] \
    "activation in" {setup hold} [list -from [ports {a_valid a_data[*] a_scale[*]}] -to $functional_ends] \
    "activation out" {setup hold} [list -to [ports a_ready]] \
    "result in" {setup hold} [list -from [ports r_ready] -to $functional_ends] \
    "result out" {setup hold} [list -to [ports {r_valid r_data[*]}]] \
    "APB in" {setup hold} [list -from [ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}] -to $functional_ends] \
    "APB out" {setup hold} [list -to [ports {apb_rdata[*] apb_ready apb_slverr}]] \
    "clk to pclk" {setup} [list -from [get_clocks clk] -to [get_clocks pclk]] \
    "pclk to clk" {setup} [list -from [get_clocks pclk] -to [get_clocks clk]] \
    "reset inputs" {setup} [list -from [ports {rst_n presetn}]]
} else {
  lappend kinds \
    "scan in" {setup hold} [list -from [ports {scan_in[*]}]] \
    "scan out" {setup hold} [list -to [ports {scan_out[*]}]]
  if {[info exists ::env(PATHS_SCAN_ENABLE)] && $::env(PATHS_SCAN_ENABLE)} {
    lappend kinds "scan enable" {setup hold} [list -from [ports scan_en]]
  }
}
lappend kinds "all paths" {setup hold} {}

# Break a path into its delays
# Each point is a pin. A driver's step is its cell's delay, a load's step the wire's.
proc ps {seconds} {
  set value [expr {$seconds * 1e12}]
  format %.1f [expr {abs($value) < 0.05 ? 0.0 : $value}]
}

proc describe {path_end side} {
  set points [get_property $path_end points]
  set first [lindex $points 0]
  set start_pin [$first pin]
  set start_name [get_full_name $start_pin]

  # Take the launch clock at the start register's clock pin, else from zero
  set launch 0.0
  if {![$start_pin is_top_level_port]} {
    set start_inst [get_full_name [$start_pin instance]]
    if {[dict exists $::clock_pin $start_inst]} {
      set clock_vertex [lindex [[dict get $::clock_pin $start_inst] vertices] 0]
      set launch [[sta::vertex_worst_arrival_path_rf $clock_vertex rise $side] arrival]
    }
  }

  # Add up cell and wire steps along the data path
  set depth 0
  set cells 0.0
  set wires 0.0
  set largest_cell {- 0.0}
  set largest_wire {- 0.0}
  set previous [$first arrival]
  foreach point [lrange $points 1 end] {
    set pin [$point pin]
    set step [expr {[$point arrival] - $previous}]
    set previous [$point arrival]
    if {[$pin is_driver]} {
      incr depth
      set cells [expr {$cells + $step}]
      if {$step > [lindex $largest_cell 1]} {
        set inst [$pin instance]
        set largest_cell [list "[get_full_name $inst] ([get_property $inst ref_name])" $step]
      }
    } else {
      set wires [expr {$wires + $step}]
      if {$step > [lindex $largest_wire 1]} {
        set net [$pin net]
        set largest_wire [list [get_full_name [expr {$net in {NULL {}} ? $pin : $net}]] $step]
      }
    }
  }

  # Mark paths that start or end at an SRAM
  set end_pin [$path_end pin]
  set estimate no
  foreach pin [list $start_pin $end_pin] {
    if {![$pin is_top_level_port] && [is_macro [$pin instance]]} {
      set estimate yes
    }
  }
  list [ps [$path_end slack]] $depth [ps $launch] [ps [expr {[$first arrival] - $launch}]] [ps $cells] [ps $wires] \
    [ps [$path_end target_clk_delay]] [ps [$path_end margin]] \
    [lindex $largest_cell 0] [ps [lindex $largest_cell 1]] [lindex $largest_wire 0] [ps [lindex $largest_wire 1]] \
    $estimate $start_name [get_full_name $end_pin]
}

# Find the worst path of each kind
# The timer frees the paths of a search when the next one starts, so each is
# described at once. A kind that appears twice keeps the worse of its two searches.
set worst [dict create]
foreach {kind checks search} $kinds {
  if {$check ni $checks} {
    continue
  }
  puts "path report: searching $kind"
  if {[catch {find_timing_paths {*}$search -path_delay $side -group_path_count 1 -sort_by_slack} path_ends]} {
    fail "the search for $kind failed: $path_ends"
  }
  foreach path_end $path_ends {
    if {![dict exists $worst $kind] || [$path_end slack] < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list [$path_end slack] [describe $path_end $side]]
    }
  }
}

# Write one row per kind
set table [open $::env(PATHS_TABLE) w]
set missing {}
set reported {}
foreach {kind checks search} $kinds {
  if {$check ni $checks || $kind in $reported} {
    continue
  }
  lappend reported $kind
  if {![dict exists $worst $kind]} {
    puts "path report: no constrained $check path of kind $kind"
    lappend missing $kind
    continue
  }
  set row [lindex [dict get $worst $kind] 1]
  puts $table [join [concat [list $mode $corner $check $kind] $row] \t]
  puts [format "path report: %-5s %-2s %-5s %-20s %8s ps, depth %3s, %s to %s" $mode $corner $check $kind \
    [lindex $row 0] [lindex $row 1] [lindex $row end-1] [lindex $row end]]
}
close $table

# Compare the searches with the timer's own worst slack
set overall [format %.3f [expr {[sta::worst_slack_cmd $side] * 1e12}]]
puts "path report: worst $check slack of the design $overall ps"
puts "FIGURE ${mode}_${check}_${corner}_ps $overall"
if {[llength $missing] > 0} {
  fail "[llength $missing] kinds found no path: [join $missing {, }]"
}
if {[dict exists $worst "all paths"] && abs($overall - [lindex [dict get $worst "all paths"] 0] * 1e12) > 0.01} {
  fail "the worst path found differs from the worst slack $overall ps"
}

# Count the failing endpoints and the cells on failing paths
# A cell is on a failing path when one of its output pins has a negative slack,
# since a pin's slack is that of the worst path through it. The threshold
# voltage of those cells tells how far a swap to SLVT can go.
set slack_property [expr {$side eq "max" ? "slack_max" : "slack_min"}]
set failing_ends [sta::endpoint_violation_count $side]
set cells_total 0
set slvt_total 0
set failing_cells 0
set failing_slvt 0
foreach inst [get_cells *] {
  if {[is_macro $inst]} {
    continue
  }
  set master [get_property $inst ref_name]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  incr cells_total
  set slvt [string match *_SL $master]
  incr slvt_total $slvt
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $slack_property]
    if {$slack ne "INF" && $slack < 0} {
      incr failing_cells
      incr failing_slvt $slvt
      break
    }
  }
}
puts "path report: $failing_ends endpoints fail $check; $failing_cells of $cells_total cells lie on failing paths,\
  $failing_slvt of them SLVT; $slvt_total cells are SLVT"
puts "FIGURE ${mode}_${check}_${corner}_failing_endpoints $failing_ends"
puts "FIGURE ${mode}_${check}_${corner}_failing_cells $failing_cells"
puts "FIGURE ${mode}_${check}_${corner}_failing_cells_slvt $failing_slvt"
puts "FIGURE ${mode}_${check}_${corner}_cells $cells_total"
puts "FIGURE ${mode}_${check}_${corner}_cells_slvt $slvt_total"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "path report: [join [split $key ,] { port delays refer to }]"
}
puts "path report: PASS $mode $corner, [llength $reported] kinds"
