# Naxos-GEMV 3.1 scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

source /opt/signoff/sdc.tcl

# Ports of the core clock's chains, 40% of the period each way
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {w_valid w_data[*] w_scale[*] w_tag[*] a_valid a_data[*] a_scale[*] r_ready}]
lappend core_inputs {*}[get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {w_ready a_ready r_valid r_data[*]}]
lappend core_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ports of the APB clock's chain
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*] scan_in[7]}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr scan_out[7]}]
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# clk and pclk are asynchronous and no chain crosses them. The functional
# crossings keep the bound of functional mode, one core period of wire delay
# and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The scan enable counts from clk, and its paths to the pclk registers and clock gates cross the clocks. They
# must settle within one shift period of that clk edge, not within the crossings' one core period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]

# rst_n and presetn are asynchronous and reach only the first stage of their
# reset synchronizers. The zero input delays tie each to the clock of its
# synchronizer, and the bound below replaces their setup check.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# Bound the reset inputs like the clock crossings, with no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
