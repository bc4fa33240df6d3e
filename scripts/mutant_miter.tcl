# Product machine of an original and a mutated design

package require json

array set option {
    -reset_frames {}
    -resets {}
    -hold {}
    -free_clock {}
    -free_states {}
    -assume {}
    -lemma {}
    -extra {}
    -force {}
}
array set option $argv
foreach key {-gold -mutant -out} {
    if {![info exists option($key)]} { error "mutant_miter: $key is required" }
}

proc read_ports {file module} {
    set channel [open $file]
    set design [json::json2dict [read $channel]]
    close $channel
    set result {}
    dict for {name port} [dict get $design modules $module ports] {
        dict set result $name [list [dict get $port direction] [dict get $port bits]]
    }
    return $result
}

proc width {ports name} {
    return [llength [lindex [dict get $ports $name] 1]]
}

proc range {ports name} {
    return "\[[expr {[width $ports $name] - 1}]:0\]"
}

proc sanitize {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name _]
}

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

set gold [read_ports $option(-gold) gold]
set mutant [read_ports $option(-mutant) mutant]

# Sort the ports of the original
set inputs {}
set outputs {}
set states {}
dict for {name entry} $gold {
    if {[string match *.q $name]} {
        lappend states [string range $name 0 end-2]
    } elseif {[string match *.c $name] || [string match *.d $name]} {
        continue
    } elseif {[lindex $entry 0] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}

# Check that both designs have the same ports
foreach name [concat $inputs $outputs] {
    if {![dict exists $mutant $name] || [width $mutant $name] != [width $gold $name]} {
        error "mutant_miter: port $name differs between the designs"
    }
}

# Pair the registers by name
set shared {}
set gold_only {}
set mutant_only {}
foreach state $states {
    if {[dict exists $mutant $state.q] && [width $mutant $state.q] == [width $gold $state.q]} {
        lappend shared $state
    } else {
        lappend gold_only $state
    }
}
dict for {name entry} $mutant {
    if {[string match *.q $name]} {
        set state [string range $name 0 end-2]
        if {$state ni $shared} { lappend mutant_only $state }
    }
}

# Leave the registers of another clock free in every frame
set free {}
if {$option(-free_clock) ne ""} {
    set clock_bits [lindex [dict get $gold $option(-free_clock)] 1]
    foreach state $shared {
        if {[lindex [dict get $gold $state.c] 1] eq $clock_bits} { lappend free $state }
    }
}
foreach state $option(-free_states) {
    if {$state ni $shared} { error "mutant_miter: no register $state to leave free" }
    if {$state ni $free} { lappend free $state }
}
set shared [lmap state $shared {expr {$state in $free ? [continue] : $state}}]
puts "mutant_miter: [llength $shared] registers paired, [llength $gold_only] only in the original,\
      [llength $mutant_only] only in the mutant, [llength $free] left free"

set out [open $option(-out) w]

# Declare the ports
set port_lines {}
foreach name $inputs {
    lappend port_lines "  input [range $gold $name] [sanitize $name]"
}
foreach state $shared {
    lappend port_lines "  input [range $gold $state.q] start_[sanitize $state]"
}
foreach state $gold_only {
    lappend port_lines "  input [range $gold $state.q] gold_start_[sanitize $state]"
}
foreach state $mutant_only {
    lappend port_lines "  input [range $mutant $state.q] mutant_start_[sanitize $state]"
}
foreach state $free {
    lappend port_lines "  input [range $gold $state.q] free_[sanitize $state]"
}
lappend port_lines "  output bad"
puts $out "module miter ("
puts $out [join $port_lines ",\n"]
puts $out ");"

# Count frames up to 15 and hold the assumptions
puts $out "  reg \[3:0\] frame = 4'd0;"
puts $out "  reg ok = 1'b1;"
puts $out "  wire first = (frame == 4'd0);"

# Take each register from its start value in frame 0
# Registers of one name share one start value, so both designs power up alike.
proc declare_state {out prefix state range start} {
    set id [sanitize $state]
    set suffix ""
    if {"$prefix:$state" in $::option(-force) || "both:$state" in $::option(-force)} {
        set suffix _raw
        puts $out "  wire $range ${prefix}_q_$id;"
    }
    puts $out "  reg $range ${prefix}_reg_$id = '0;"
    puts $out "  wire $range ${prefix}_q_$id$suffix = first ? $start : ${prefix}_reg_$id;"
    puts $out "  wire $range ${prefix}_d_$id;"
}
foreach state $shared {
    declare_state $out gold $state [range $gold $state.q] start_[sanitize $state]
    declare_state $out mutant $state [range $gold $state.q] start_[sanitize $state]
}
foreach state $gold_only {
    declare_state $out gold $state [range $gold $state.q] gold_start_[sanitize $state]
}
foreach state $mutant_only {
    declare_state $out mutant $state [range $mutant $state.q] mutant_start_[sanitize $state]
}

# Force the resets in the first frames and hold the listed inputs
set held {}
foreach pair $option(-hold) {
    lassign [split $pair =] name value
    dict set held $name $value
}
set levels {}
foreach pair $option(-resets) {
    lassign [split $pair =] name value
    dict set levels $name [expr {$value eq "" ? 1 : $value}]
}
set reset_test [join [lmap number $option(-reset_frames) {format "frame == 4'd%s" $number}] " || "]
foreach name $inputs {
    set id [sanitize $name]
    puts $out "  wire [range $gold $name] ${id}__v;"
    if {[dict exists $held $name]} {
        puts $out "  assign ${id}__v = [dict get $held $name];"
    } elseif {[dict exists $levels $name] && $reset_test ne ""} {
        puts $out "  assign ${id}__v = ($reset_test) ? 1'b[dict get $levels $name] : $id;"
    } else {
        puts $out "  assign ${id}__v = $id;"
    }
}

# Instantiate both designs
foreach prefix {gold mutant} own [list [concat $shared $gold_only] [concat $shared $mutant_only]] {
    set connections {}
    foreach name $inputs {
        lappend connections "    .\\$name ([sanitize $name]__v)"
    }
    foreach name $outputs {
        puts $out "  wire [range $gold $name] ${prefix}_out_[sanitize $name];"
        lappend connections "    .\\$name (${prefix}_out_[sanitize $name])"
    }
    foreach state $own {
        set id [sanitize $state]
        lappend connections "    .\\$state.q (${prefix}_q_$id)"
        lappend connections "    .\\$state.d (${prefix}_d_$id)"
    }
    foreach state $free {
        lappend connections "    .\\$state.q (free_[sanitize $state])"
    }
    puts $out "  $prefix u_$prefix ("
    puts $out [join $connections ",\n"]
    puts $out "  );"
}

# Add the assumptions, forced values and lemmas of the proof
# Several lemma files are checked together as one induction, so each may rest on the others.
set checks {}
set assumptions {}
set number 0
foreach file $option(-assume) {
    incr number
    puts $out "  wire extra_assumed_$number;"
    puts $out [regsub -all {\mextra_assumed\M} [read_text $file] extra_assumed_$number]
    lappend assumptions extra_assumed_$number
}
if {[llength $assumptions] > 0} {
    set assumed "([join $assumptions { & }])"
} else {
    set assumed 1'b1
}
if {$option(-extra) ne ""} {
    puts $out [read_text $option(-extra)]
}
set number 0
foreach file $option(-lemma) {
    incr number
    puts $out "  wire lemma_ok_$number;"
    puts $out [regsub -all {\mlemma_ok\M} [read_text $file] lemma_ok_$number]
    lappend checks "~lemma_ok_$number"
}

# Compare every output in every frame
foreach name $outputs {
    set id [sanitize $name]
    lappend checks "(gold_out_$id != mutant_out_$id)"
}
puts $out "  assign bad = ok & $assumed & ([join $checks { | }]);"

# Step the state
puts $out "  always @(posedge clk) begin"
puts $out "    ok <= ok & $assumed;"
puts $out "    if (frame != 4'd15) frame <= frame + 4'd1;"
foreach state [concat $shared $gold_only] {
    puts $out "    gold_reg_[sanitize $state] <= gold_d_[sanitize $state];"
}
foreach state [concat $shared $mutant_only] {
    puts $out "    mutant_reg_[sanitize $state] <= mutant_d_[sanitize $state];"
}
puts $out "  end"
puts $out "endmodule"
close $out
puts "mutant_miter: wrote $option(-out), [llength $outputs] outputs compared"
