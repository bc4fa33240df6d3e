# Naxos-GEMV synthesis

lassign $argv out_dir rtl_list sdc_file lanes
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the SS libraries, LVT and SLVT, with the macros last
foreach vt {LVT SLVT} {
    puts "synth: reading the $vt cells at SS"
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list \
    $platform/lib/NLDM/fakeram7_64x256.lib \
    $platform/lib/NLDM/fakeram7_64x21.lib \
    $platform/lib/NLDM/fakeram_256x128.lib]

# Bar the cells that the platform bars, and every flop or latch without a scan
# twin. Clock gates are left free, because only the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

# Read the layout views and wire parasitics
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram7_64x256.lef \
    $platform/lef/fakeram7_64x21.lef \
    $platform/lef/fakeram_256x128.lef]
flow_source $platform/setRC.tcl

# Keep every register of the RTL, with its name and polarity, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n presetn}

# Read the RTL
set list_file [open $rtl_list]
set rtl_files [split [string trim [read $list_file]] "\n"]
close $list_file
set parameters {}
if {$lanes ne ""} {
    lappend parameters -parameter LANES=$lanes
} else {
    set lanes default
}
puts "synth: reading [llength $rtl_files] RTL files, LANES $lanes"
read_rtl -top naxos_gemv {*}$parameters {*}$rtl_files
link_design naxos_gemv

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Hold the instantiated clock gates, including any that end up always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Leave 5% of margin on register paths for what placement loses.
set_layout_estimate -figures {derate 0.05}

# Synthesize
puts "synth: synthesizing"
synthesize -effort high -stages $out_dir/stages

# Report area, cells and timing
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_checks -group_path_count 2000 -format end > $out_dir/endpoints.txt
foreach clock {clk pclk} {
    report_checks -from [get_clocks $clock] -to [get_clocks $clock] > $out_dir/worst_$clock.txt
}
report_checks -from [get_clocks clk] -to [get_clocks pclk] > $out_dir/crossings.txt
report_checks -from [get_clocks pclk] -to [get_clocks clk] >> $out_dir/crossings.txt
write_register_record $out_dir/registers.tsv

# Count the SLVT cells against their cap
set slvt_cap 28.0
set cell_count 0
set slvt_count 0
set flop_count 0
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr cell_count
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $master]} { incr slvt_count }
    if {[string match DFF* $master]} { incr flop_count }
}
set slvt_pct [expr {100.0 * $slvt_count / $cell_count}]
set summary [open $out_dir/summary.txt w]
puts $summary "lanes $lanes"
puts $summary "cells $cell_count"
puts $summary "flops $flop_count"
puts $summary "slvt_cells $slvt_count"
puts $summary [format "slvt_pct %.1f" $slvt_pct]
puts $summary [format "area_um2 %.1f" $area]
close $summary
puts [format "synth: %d cells, %d flops, %d SLVT (%.1f%%)" $cell_count $flop_count $slvt_count $slvt_pct]
if {$slvt_pct > $slvt_cap} {
    error [format "SLVT share %.1f%% is over the cap of %.0f%%" $slvt_pct $slvt_cap]
}

# Write the netlist
write_netlist $out_dir/naxos_gemv.v
puts "synth: wrote $out_dir/naxos_gemv.v"
