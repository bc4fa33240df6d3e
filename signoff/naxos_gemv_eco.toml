# Naxos-GEMV 1.1 sign-off configuration, an ECO on the routed 1.0 layout
include = "signoff/naxos_gemv.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/naxos_gemv.v"
def = "build/eco/final/naxos_gemv.def"
gds = "build/eco/final/naxos_gemv.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/naxos_gemv_func.sdc"]

# scan shift, both clocks at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/naxos_gemv_shift.sdc"]

# own SRAM models, since the kit's ORs writes and the 64x256 has none
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["sim/fakeram7_64x21.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# scan chains are stitched in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# APB inputs that no register field reads
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]",
         "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]",
         "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]",
         "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are word-aligned, and CFG has no field in bits 7:4 or above bit 15"

# Handshake levels between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.core_accepting", "u_apb_regs.core_rst_flag", "u_apb_regs.err_ack", "u_apb_regs.err_req",
        "u_apb_regs.job_busy", "u_apb_regs.job_requested", "u_apb_regs.rst_ack", "u_apb_regs.start_ack"]
reason = "four-phase request and acknowledge levels and status levels, each through a two-flop synchronizer"

# Reset pins into their synchronizers
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_rst.meta_n"]
reason = "the core reset pin is asynchronous and reaches only its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_rst.meta_n"]
reason = "the APB reset pin is asynchronous and reaches only its two-flop synchronizer"

# Job configuration captured at START
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_slices_m1", "u_apb_regs.hold_groups_m1"]
to = ["u_apb_regs.job_slices_m1", "u_apb_regs.job_groups_m1"]
reason = "held stable in pclk while the start request is up, and the core loads it only on the synchronized request; clk runs at least four times as fast as pclk, so the core takes a request before an APB reset can withdraw it and a new START can change the word"

# APB reset level into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_rst.sync_n"]
reason = "the APB reset level reaches the core's error requests through its own two-flop synchronizer"

# Each fix withheld must fail the bench
[[fault]]
name = "withhold_f1"
build = "rm eco/rtl/f1_apb_reset_events.patch && make eco-src"
fails = "bench"

[[fault]]
name = "withhold_f2"
build = "rm eco/rtl/f2_bank_order.patch && make eco-src"
fails = "bench"

[[fault]]
name = "withhold_f3"
build = "rm eco/rtl/f3_abort_after_apb_reset.patch && make eco-src"
fails = "bench"

# Metal-only change of the routed 1.0 layout
[frozen]
start = "build/flow/final/naxos_gemv.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["spare_*_flop_*", "u_apb_regs.job_unowned$_SDFF_PP0_", "u_apb_regs.u_reset_to_core.meta$_DFF_P_",
          "u_apb_regs.u_reset_to_core.q$_DFF_P_", "u_tile_seq.retire_seen$_DFF_P_", "eco_patch_c*", "FILLER_*",
          "ECOFILL_*"]
reason = "the new registers of F1 and F3 are spare flops in place, renamed to their RTL names, so each shows as a spare removed and a register added; F2 is an all-layer part, whose new cells and flop take the sites of fill cells that are removed and filled again around them (eco/all_layer.txt gives why)"

# No cell of 1.0 moves or changes size. The cells added are the three spare flops renamed for F1 and F3 and the
# 16 cells of the all-layer F2 part, and the cells removed are those three spares under their old names.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 3

# the patch's own nets, the nets that it taps or rewires, the tie nets of the used clusters and the scan nets
[[goal]]
figure = "nets_rerouted"
max = 100
