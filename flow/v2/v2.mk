# Release 2.0: the 1.1 RTL in the compact outline

V2_BUILD = build/v2
V2_FLOW_BUILD = $(V2_BUILD)/flow
V2_CONFIG = signoff/naxos_gemv_v2.toml
V2_FINAL_DIR = $(V2_FLOW_BUILD)/final
V2_SIGNOFF_OUT = build/signoff/naxos_gemv_v2

# The layout flow of flow/flow.mk, pointed at the patched sources, the 2.0 settings and a build folder of its own
V2_FLOW = FLOW_BUILD=$(V2_FLOW_BUILD) FLOW_CONFIG=flow/v2/config.mk \
	FLOW_CONFIG_FILES="flow/config.mk flow/v2/config.mk" FLOW_FLOORPLAN=flow/v2/floorplan.tcl \
	FLOW_EXTRA_INPUTS=flow/v2/fastroute.tcl \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) PLACED_NETLIST=$(V2_FLOW_BUILD)/naxos_gemv_placed.v \
	SCAN_CHAIN_REPORT=$(abspath $(V2_FLOW_BUILD))/scan/scan_chains.txt \
	SPARE_CELL_REPORT=$(abspath $(V2_FLOW_BUILD))/spares/spare_cells.txt \
	EQUIV_PLACED_DIR=$(V2_BUILD)/equiv-placed EQUIV_FINAL_DIR=$(V2_BUILD)/equiv-final
V2_CHECKS = $(V2_FLOW) CHECKS_DIR=$(V2_BUILD)/checks SIGNOFF_OUT=$(V2_SIGNOFF_OUT) \
	CHECKS_NETLIST=$(V2_FINAL_DIR)/naxos_gemv.v CHECKS_DEF=$(V2_FINAL_DIR)/naxos_gemv.def \
	CHECKS_DB=$(V2_FINAL_DIR)/naxos_gemv.odb
V2_VIEWS = $(V2_FLOW) VIEWS_SIGNOFF=$(V2_SIGNOFF_OUT)

V2_STAGES = floorplan place cts grt route final picture check-floorplan density trial-report congestion-picture eco \
	equiv-placed equiv-final
V2_TARGETS = $(addprefix v2-,$(V2_STAGES)) v2-signoff v2-signoff-run v2-own-checks v2-views v2-views-check \
	v2-path-report v2-function v2-early

.PHONY: $(V2_TARGETS)

# Flow stages, equivalence and the floorplan check, each as in 1.0
# The patched sources are made first, unless the caller has made them (V2_SOURCES empty).
V2_SOURCES ?= eco-src

$(addprefix v2-,$(V2_STAGES)): v2-%: $(V2_SOURCES)
	$(MAKE) --no-print-directory $* $(V2_FLOW)

# Specification checks of the 2.0 configuration
v2-function: $(V2_SOURCES)
	$(SIGNOFF) run $(V2_CONFIG) --only $(ECO_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/v2-function

# Constraints and taps on the placed 2.0 design
v2-early: v2-place
	$(SIGNOFF) run $(V2_CONFIG) --early $(V2_FLOW_BUILD)/place/naxos_gemv.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/v2-early

# Sign-off of 2.0
# As for 1.0: sign-off, equivalence of the routed netlist with the patched RTL, the project's own checks, the
# floorplan check and the views, each run even when an earlier one fails.
v2-signoff: v2-final
	$(MAKE) --no-print-directory -j1 -k v2-signoff-run v2-equiv-final v2-own-checks v2-check-floorplan v2-views \
	  v2-views-check v2-path-report

v2-signoff-run:
	$(SIGNOFF) run $(V2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/v2-signoff-run.log

v2-own-checks: $(V2_SOURCES)
	$(MAKE) --no-print-directory own-checks $(V2_CHECKS)

v2-views: $(V2_SOURCES)
	$(MAKE) --no-print-directory views $(V2_VIEWS) -o final

v2-views-check: $(V2_SOURCES)
	$(MAKE) --no-print-directory views-check $(V2_VIEWS)

v2-path-report: $(V2_SOURCES)
	$(MAKE) --no-print-directory path-report $(V2_FLOW) PATH_REPORT_DIR=$(V2_BUILD)/paths \
	  PATH_REPORT_DEF=$(V2_FINAL_DIR)/naxos_gemv.def PATH_REPORT_PARASITICS=$(V2_SIGNOFF_OUT)/parasitics
