# Equivalence job set-up

lassign $argv work_dir netlist stages_dir
set libraries [lrange $argv 3 end]

# Copy the netlist without the scan outputs, which the reference lacks
set source [open $netlist]
set text [read $source]
close $source
if {![regexp -indices {module\s+naxos_gemv\s*\(([^;]*)\);} $text -> header]} {
    error "no module naxos_gemv in $netlist"
}
set ports {}
foreach port [split [string range $text {*}$header] ","] {
    set port [string trim $port]
    if {$port ne "scan_out"} { lappend ports $port }
}
set text [string replace $text {*}$header [join $ports ", "]]
if {[regsub {output\s+\[7:0\]\s+scan_out\s*;} $text {wire [7:0] scan_out;} text] != 1} {
    error "no scan_out output in $netlist"
}
set copy [open $work_dir/in/net.v w]
puts -nonewline $copy $text
close $copy
puts "eqcheck: copied $netlist without scan_out"

# Copy the stages of synthesis, which guide the proof
file delete -force $work_dir/in/stages
file copy $stages_dir $work_dir/in/stages

# Write the job. Both clocks count, scan is held off, and the pulse rule is
# off because it can't judge two clocks.
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'naxos_gemv'"
puts $job "verilog_design2_top: 'naxos_gemv'"
puts $job "liberty_files: \[[join [lmap library $libraries {format '%s' $library}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'pclk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "control_rule: off"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 1200"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
puts "eqcheck: wrote $work_dir/job.yaml"
