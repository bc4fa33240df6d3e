# Naxos-GEMV 3.1 layout configuration, 3.0 with gated SRAM clocks

include $(dir $(lastword $(MAKEFILE_LIST)))../v3/config.mk

# The 3.0 functional mode, and a shift mode that times the scan enable
export NAXOS_MODE_SDC_FILES = $(PROJECT_DIR)/constraints/naxos_gemv_v3_func.sdc \
  $(PROJECT_DIR)/constraints/naxos_gemv_v3_1_shift.sdc

# SRAM clock gates beside the macros' clock pins, fixed before the first placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/v31/macro_gates.tcl

# The gates join the register tree once it is built, three buffers above the nearest leaf
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/v31/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/v31/cts_post.tcl
export NAXOS_MACRO_GATE_LEVELS = 3

# SLVT cells that global route's slack no longer needs go back to LVT
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/v31/power_recovery.tcl
export NAXOS_VT_RECOVERY_MARGIN = 20
