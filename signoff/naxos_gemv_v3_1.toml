# Naxos-GEMV 3.1 sign-off configuration, 3.0 with gated SRAM clocks
include = "signoff/naxos_gemv_v3.limits.toml"
design = "power/design.json"

[files]
synth = "build/v31/synth/naxos_gemv.v"
def = "build/v31/flow/final/naxos_gemv.def"
gds = "build/v31/flow/final/naxos_gemv.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/naxos_gemv_v3_func.sdc"]

# scan shift, both clocks at 10 ns, with the scan enable timed
[[mode]]
name = "shift"
sdc = ["constraints/naxos_gemv_v3_1_shift.sdc"]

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

# Reset pins in shift mode, where the scan enable is free
[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["rst_n"]
to = ["u_core_rst.meta_n"]
reason = "with the scan enable timed and not held, the core reset pin still reaches only its synchronizer's first stage, through that scan flop's data input"

[[crossing]]
scheme = "reset"
modes = ["shift"]
from = ["presetn"]
to = ["u_apb_rst.meta_n"]
reason = "with the scan enable timed and not held, the APB reset pin still reaches only its synchronizer's first stage, through that scan flop's data input"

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

# The 2.0 die: 197.64 x 135.54 um, 26,788.1 um2
[[goal]]
figure = "die_area_um2"
max = 26789

# Power at the workload, 15% below 3.0's 90.4 mW
[[goal]]
figure = "power_mw"
max = 76.8
