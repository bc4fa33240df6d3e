# SRAM wrapper synthesis with the macro's model

lassign $argv out_dir top
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the LVT cells at SS, without the macros, so the macro model is built from registers
read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]

# Keep registers by name and polarity, and let the largest macro (256 x 128 bits) through as registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_memory_limit 32768

# Read the wrapper, its clock gate wrapper and the macro model
puts "sram-unit: reading $top from [llength $rtl_files] files"
read_rtl -top $top {*}$rtl_files
link_design $top

# Hold the instantiated clock gate
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Synthesize and write
synthesize -stages $out_dir/stages
write_netlist $out_dir/net.v
puts "sram-unit: wrote $out_dir/net.v"
