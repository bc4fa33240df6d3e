# Naxos-GEMV 3.0 layout configuration, the 1.2 GHz speed grade of 2.0

include $(dir $(lastword $(MAKEFILE_LIST)))../v2/config.mk

# Same die, core, macros and pins as 2.0; the core clock at 833 ps
export NAXOS_MODE_SDC_FILES = $(PROJECT_DIR)/constraints/naxos_gemv_v3_func.sdc \
  $(PROJECT_DIR)/constraints/naxos_gemv_shift.sdc

# Pins fixed at the 2.0 positions before placement
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/v3/footprint.tcl
export NAXOS_PIN_TABLE = $(PROJECT_DIR)/flow/v3/pins_2v0.tcl
