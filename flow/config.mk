# Naxos-GEMV layout configuration

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design and sources
export DESIGN_NAME = naxos_gemv
export DESIGN_NICKNAME = naxos_gemv
export PLATFORM = asap7

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/naxos_gemv.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/naxos_gemv_func.sdc

# The flow unsets SDC_FILE before the clock tree step, so the repair hook reads this copy of the path.
export NAXOS_SDC_FILE = $(SDC_FILE)
export NAXOS_MODE_SDC_FILES ?= $(PROJECT_DIR)/constraints/naxos_gemv_func.sdc $(PROJECT_DIR)/constraints/naxos_gemv_shift.sdc

export NUM_CORES = 4

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

SRAM_MASTERS = fakeram7_64x256 fakeram7_64x21 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns this list after the design settings, so it is overridden here.
# DFFHQx4 has no scan twin and would stay out of the chains.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/parasitics.tcl

# Floorplan
# The core starts 2.16 um in, so that rows and M4 tracks line up from its corner.
export DIE_AREA = 0 0 225.72 151.20
export CORE_AREA = 2.16 2.16 223.56 149.04
export NAXOS_START_UTILIZATION = 56

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAIN_REPORT = $(PROJECT_DIR)/build/flow/scan/scan_chains.txt
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_CELL_REPORT = $(PROJECT_DIR)/build/flow/spares/spare_cells.txt

# Clock tree and repair
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The tree gets no rule of its own here, because the repair hook gives every clock net one after repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} $(CTS_SKEW_ARGS)
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
