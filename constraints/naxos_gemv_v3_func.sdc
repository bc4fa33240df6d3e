# Naxos-GEMV 3.0 functional mode, the 1.2 GHz speed grade
#
# The 1.0 functional constraints with the core clock at 833 ps. The port budgets
# stay in time (weight stream 400 ps, activation and results 500 ps, APB
# 4500 ps), so the block keeps 433 ps inside for the weight inputs and 333 ps
# for the activation inputs and the results. The scan ports keep 40% of the
# period of their chain's clock, and the crossings one core period.

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk rst_n presetn}]
set_load 4 [all_outputs]

# Scan shift is off while the block runs. Chains and test enables are timed in
# shift mode.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# Weight stream (west, clk)
set core_clock [at_mean_arrival clk]
set weight_inputs [get_ports {w_valid w_data[*] w_scale[*] w_tag[*]}]
set_input_delay {*}$core_clock -max 400 $weight_inputs
set_input_delay {*}$core_clock -min 0 $weight_inputs
set_output_delay {*}$core_clock -max 400 [get_ports w_ready]
set_output_delay {*}$core_clock -min 0 [get_ports w_ready]

# Activation port (east, clk)
set activation_inputs [get_ports {a_valid a_data[*] a_scale[*]}]
set_input_delay {*}$core_clock -max 500 $activation_inputs
set_input_delay {*}$core_clock -min 0 $activation_inputs
set_output_delay {*}$core_clock -max 500 [get_ports a_ready]
set_output_delay {*}$core_clock -min 0 [get_ports a_ready]

# Result port (east, clk)
set_input_delay {*}$core_clock -max 500 [get_ports r_ready]
set_input_delay {*}$core_clock -min 0 [get_ports r_ready]
set result_outputs [get_ports {r_valid r_data[*]}]
set_output_delay {*}$core_clock -max 500 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# APB (north, pclk)
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan ports (north), 40% of the period of their chain's clock
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 333.2 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 333.2 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$apb_clock -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]

# clk and pclk are asynchronous. Every crossing ends in a two-flop synchronizer
# or is a word held stable while a synchronized request is up, so only the wire
# delay is bounded, to one core period, and hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# rst_n and presetn are asynchronous and reach only the first stage of their
# reset synchronizers. The zero input delays tie each to the clock of its
# synchronizer, and the bound below replaces their setup check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# Bound the reset inputs like the clock crossings, with no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
