# Naxos-GEMV 2.0 layout configuration

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Compact outline
# The core starts 2.16 um in, as in 1.0, so that rows and M4 tracks line up from its corner. It is 486 rows
# high, the fewest that put A0's read band above the merge block.
export DIE_AREA = 0 0 197.64 135.54
export CORE_AREA = 2.16 2.16 195.48 133.38

export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/v2/floorplan.tcl
export NAXOS_ACT_CHANNEL = 12.96
export NAXOS_PAIR_CHANNEL = 14.8
export NAXOS_START_UTILIZATION = 71.9

# Placement and global route
export PLACE_DENSITY = 0.64
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/v2/fastroute.tcl
export SCAN_CHAIN_REPORT = $(PROJECT_DIR)/build/v2/flow/scan/scan_chains.txt
export SPARE_CELL_REPORT = $(PROJECT_DIR)/build/v2/flow/spares/spare_cells.txt
