# Port trace of the 3.1 sources against a reference

package require json

lassign $argv ref_src new_src out_dir design_file mode
if {$mode ni {trace selftest}} {
    puts stderr "usage: port_trace.tcl REF_SRC NEW_SRC OUT_DIR DESIGN_JSON trace|selftest"
    exit 2
}
if {![info exists env(PORT_TRACE_SIM)] || $env(PORT_TRACE_SIM) eq ""} {
    puts stderr "trace: PORT_TRACE_SIM names no simulator command"
    exit 2
}
set simulator $env(PORT_TRACE_SIM)
set periods {0.833 1.0}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Replace a text that must occur exactly once
proc replace_once {text old new what} {
    set count 0
    set index [string first $old $text]
    while {$index >= 0} {
        incr count
        set index [string first $old $text [expr {$index + 1}]]
    }
    if {$count != 1} {
        error "trace: $what found $count times"
    }
    return [string map [list $old $new] $text]
}

# Copy an RTL folder with every module name prefixed
# Macro and clock gate cell names stay, because their models in sim/ are shared by both copies.
proc copy_prefixed {src_dir dst_dir prefix} {
    file mkdir $dst_dir
    set files [lsort [glob -directory $src_dir *.sv]]
    set modules {}
    foreach path $files {
        foreach {- name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_file $path]] {
            lappend modules $name
        }
    }
    set copies {}
    foreach path $files {
        set text [read_file $path]
        foreach name $modules {
            regsub -all "\\m${name}\\M" $text "${prefix}${name}" text
        }
        set copy [file join $dst_dir ${prefix}[file tail $path]]
        write_file $copy $text
        lappend copies $copy
    }
    puts "trace: [llength $modules] modules of $src_dir copied with prefix $prefix"
    return $copies
}

set src_dir [file join $out_dir src]
file delete -force $src_dir
set ref_files [copy_prefixed [file join $ref_src rtl] [file join $src_dir ref] ref_]
set new_files [copy_prefixed [file join $new_src rtl] [file join $src_dir v31] v31_]

# Count the RTL files that differ, which must be some, or the run would compare one source with itself
set changed {}
foreach path [lsort [glob -directory [file join $new_src rtl] *.sv]] {
    set old_path [file join $ref_src rtl [file tail $path]]
    if {![file exists $old_path] || [read_file $old_path] ne [read_file $path]} {
        lappend changed [file tail $path]
    }
}
puts "trace: [llength $changed] RTL files differ between the two sources: [join $changed {, }]"
if {[llength $changed] == 0} {
    puts stderr "trace: the two sources hold the same RTL"
    exit 1
}

# Hold the gate enable of one 3.1 scale bank at 0
# The macro then never sees a clock edge, so its reads must show up as differences at the result port.
if {$mode eq "selftest"} {
    set wrapper [file join $src_dir v31 v31_naxos_sram_64x21.sv]
    set text [read_file $wrapper]
    set text [replace_once $text "module v31_naxos_sram_64x21 (" "module v31_naxos_sram_64x21_stuck (" "wrapper header"]
    set text [replace_once $text ".enable      (ce)," ".enable      (1'b0)," "gate enable"]
    set stuck [file join $src_dir v31 v31_naxos_sram_64x21_stuck.sv]
    write_file $stuck $text
    lappend new_files $stuck

    set top [file join $src_dir v31 v31_naxos_gemv.sv]
    write_file $top [replace_once [read_file $top] "v31_naxos_sram_64x21 u_bank1_scale" \
        "v31_naxos_sram_64x21_stuck u_bank1_scale" "instance u_bank1_scale"]
    puts "trace: fault applied, gate enable of u_bank1_scale held at 0 in the 3.1 copy"
}

# Take the header and ports of the 3.1 top
set top_lines [split [read_file [file join $new_src rtl naxos_gemv.sv]] "\n"]
set first [lsearch -regexp $top_lines {^\s*module\s+naxos_gemv\M}]
set last [lsearch -regexp -start [expr {max($first, 0)}] $top_lines {^\s*\);}]
if {$first < 0 || $last < 0} {
    error "trace: no header of naxos_gemv in $new_src"
}
set header [join [lrange $top_lines $first $last] "\n"]
set parameters {}
set inputs {}
set outputs {}
foreach line [lrange $top_lines $first $last] {
    if {[regexp {^\s*parameter\s+\w+\s+(\w+)\s*=} $line -> name]} {
        lappend parameters $name
    } elseif {[regexp {^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$} $line -> direction range name]} {
        if {$direction eq "input"} {
            lappend inputs $name
        } else {
            lappend outputs [list $name $range]
        }
    }
}
set declared [llength [lsearch -all -regexp [lrange $top_lines $first $last] {^\s*(input|output|inout)\M}]]
if {$declared != [llength $inputs] + [llength $outputs]} {
    error "trace: read [expr {[llength $inputs] + [llength $outputs]}] of the $declared ports of naxos_gemv"
}
puts "trace: 3.1 top has [llength $inputs] inputs and [llength $outputs] outputs"

# Write the twin top
set twin {}
lappend twin "// Port trace twin of the reference and 3.1 tops" ""
lappend twin $header
lappend twin "" "  timeunit 1ns;" "  timeprecision 1ps;" ""
lappend twin "  localparam int REPORTED_MISMATCHES = 20;" ""
lappend twin "  // Outputs of each copy"
foreach port $outputs {
    lassign $port name range
    lappend twin "  logic $range ref_$name;" "  logic $range v31_$name;"
}
set overrides [join [lmap name $parameters {format ".%s(%s)" $name $name}] ", "]
foreach copy {ref v31} {
    set connections [lmap name $inputs {format "    .%s (%s)" $name $name}]
    foreach port $outputs {
        lappend connections [format "    .%s (%s_%s)" [lindex $port 0] $copy [lindex $port 0]]
    }
    lappend twin "" "  ${copy}_naxos_gemv [expr {$overrides eq "" ? "" : "#($overrides) "}]u_$copy ("
    lappend twin [join $connections ",\n"] "  );"
}
lappend twin "" "  // Drive the ports from the 3.1 copy"
foreach port $outputs {
    lappend twin "  assign [lindex $port 0] = v31_[lindex $port 0];"
}
lappend twin "" "  // Count and report differences"
lappend twin "  longint unsigned clk_cycles = 0;" "  longint unsigned pclk_cycles = 0;" "  longint unsigned mismatches = 0;"
lappend twin "" "  function automatic void mismatch(input string port, input string clock_edge, input string old_value,"
lappend twin "                                  input string new_value);"
lappend twin "    mismatches++;"
lappend twin "    if (mismatches <= REPORTED_MISMATCHES)"
lappend twin "      \$error(\"trace: %s differs after %s at %.3f ns: reference %s, 3.1 %s\", port, clock_edge, \$realtime, old_value,"
lappend twin "             new_value);"
lappend twin "  endfunction"
lappend twin "" "  function automatic void compare_ports(input string clock_edge);"
foreach port $outputs {
    set name [lindex $port 0]
    lappend twin "    if (ref_$name !== v31_$name)"
    lappend twin "      mismatch(\"$name\", clock_edge, \$sformatf(\"%h\", ref_$name), \$sformatf(\"%h\", v31_$name));"
}
lappend twin "  endfunction"
lappend twin "" "  // Compare 1 ps after every edge of both clocks"
lappend twin "  // The RTL has no delays, so by then every update of the edge has settled in both copies."
foreach clock {clk pclk} {
    lappend twin "  always @(posedge $clock) begin" "    #1ps;" "    ${clock}_cycles++;" \
        "    compare_ports(\"$clock rise\");" "  end" ""
    lappend twin "  always @(negedge $clock) begin" "    #1ps;" "    compare_ports(\"$clock fall\");" "  end" ""
}
lappend twin "  // Report at the end of the run"
lappend twin "  final"
lappend twin "    \$display(\"trace: %0d clk cycles compared, %0d mismatches (%0d pclk cycles)\", clk_cycles, mismatches,"
lappend twin "             pclk_cycles);" "" "endmodule"
set twin_file [file join $src_dir naxos_gemv_twin.sv]
write_file $twin_file "[join $twin \n]\n"
puts "trace: twin top written to $twin_file"

# Take the bench runs
set design [json::json2dict [read_file $design_file]]
set bench [dict get $design bench]
set bench_files [dict get $bench files]
set include_dirs [dict get $bench inc]
set runs [dict get $bench plusargs]
if {$mode eq "selftest"} {
    set runs [lsearch -all -inline $runs "+test=workload"]
}
if {[llength $runs] == 0} {
    error "trace: no bench runs in $design_file"
}
set sim_models [lsort [glob -directory [file join $new_src sim] *.sv]]
set sources [concat $ref_files $new_files [list $twin_file] $sim_models $bench_files]
set include_args {}
foreach dir $include_dirs {
    lappend include_args -I $dir
}

# Run the bench against the twin at each period
set run_dir [file join $out_dir runs]
file delete -force $run_dir
set rows {}
set failed 0
set total_start [clock milliseconds]
foreach period $periods {
    file mkdir [file join $run_dir $period]
    foreach plusargs $runs {
        set name [string map {+ "" = "" " " _} [regsub {^\+test=} $plusargs ""]]
        set log [file join $run_dir $period $name.log]
        puts "trace: running $name at $period ns"
        set start [clock milliseconds]
        set exit_code 0
        if {[catch {exec {*}$simulator {*}$sources {*}$include_args --top naxos_gemv_tb --seed 1 \
                        {*}$plusargs +period_ns=$period >& $log} message options]} {
            set status [dict get $options -errorcode]
            set exit_code [expr {[lindex $status 0] eq "CHILDSTATUS" ? [lindex $status 2] : "error"}]
        }
        set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]

        # Read the trace and bench lines
        set text [read_file $log]
        set cycles -
        set mismatches -
        set verdict -
        regexp -line {^trace: (\d+) clk cycles compared, (\d+) mismatches} $text -> cycles mismatches
        set ended [regexp -line {^run ends after \d+ core cycles} $text]
        if {[regexp -line {^BENCH PASS$} $text]} {
            set verdict PASS
        } elseif {[regexp -line {^BENCH FAIL: \d+ checks failed} $text]} {
            set verdict FAIL
        }
        if {$mode eq "selftest"} {
            set ok [expr {$ended && $mismatches ne "-" && $mismatches > 0}]
            set result [expr {$ok ? "caught" : "missed"}]
        } else {
            set ok [expr {$ended && $mismatches eq "0" && $exit_code eq "0"}]
            set result [expr {$ok ? "pass" : "fail"}]
        }
        if {!$ok} {
            incr failed
        }
        puts "trace: $name at $period ns: $cycles clk cycles, $mismatches mismatches, bench $verdict,\
              [expr {$ended ? "" : "no end line, "}]exit $exit_code, $seconds s, $result"
        lappend rows [list $name $period $cycles $mismatches [expr {$ended ? "yes" : "no"}] $verdict $exit_code \
                          $seconds $result]
    }
}
set total_seconds [format %.1f [expr {([clock milliseconds] - $total_start) / 1000.0}]]

# Write the summary
set summary [file join $out_dir summary.txt]
set channel [open $summary w]
puts $channel [format "%-14s %-7s %-10s %-10s %-6s %-6s %-5s %-8s %s" \
                   run period clk_cycles mismatches ended bench exit seconds result]
foreach row $rows {
    puts $channel [format "%-14s %-7s %-10s %-10s %-6s %-6s %-5s %-8s %s" {*}$row]
}
puts $channel "[llength $rows] runs in $total_seconds s"
close $channel
puts [read_file $summary]

if {$mode eq "selftest"} {
    if {$failed > 0} {
        puts "trace: FAIL the fault escaped the comparison in $failed of [llength $rows] runs"
        puts "0 passed, 1 failed"
        exit 1
    }
    puts "trace: the fault was caught in every run, as it must be"
    puts "1 passed, 0 failed"
} else {
    set passed [expr {[llength $rows] - $failed}]
    puts "$passed passed, $failed failed"
    if {$failed > 0} {
        exit 1
    }
}
