# Release 3.1: 3.0 with gated SRAM clocks

V31_BUILD = build/v31
V31_FLOW_BUILD = $(V31_BUILD)/flow
V31_SYNTH_DIR = $(V31_BUILD)/synth
V31_FINAL_DIR = $(V31_FLOW_BUILD)/final
V31_SIGNOFF_OUT = build/signoff/naxos_gemv_v3_1

# The 3.0 flow with the 3.1 sources, settings and a build folder of its own
V31_FLOW = $(V3_FLOW) FLOW_BUILD=$(V31_FLOW_BUILD) FLOW_CONFIG=flow/v31/config.mk \
	FLOW_CONFIG_FILES="flow/config.mk flow/v2/config.mk flow/v3/config.mk flow/v31/config.mk" \
	FLOW_EXTRA_INPUTS="flow/v2/fastroute.tcl flow/v3/footprint.tcl flow/v3/pins_2v0.tcl flow/v31/macro_gates.tcl \
	  flow/v31/cts_pre.tcl flow/v31/cts_post.tcl flow/v31/power_recovery.tcl" \
	RTL_FILES="$(V31_RTL_FILES)" SYNTH_DIR=$(V31_SYNTH_DIR) PLACED_NETLIST=$(V31_FLOW_BUILD)/naxos_gemv_placed.v \
	SCAN_CHAIN_REPORT=$(abspath $(V31_FLOW_BUILD))/scan/scan_chains.txt \
	SPARE_CELL_REPORT=$(abspath $(V31_FLOW_BUILD))/spares/spare_cells.txt \
	EQUIV_PLACED_DIR=$(V31_BUILD)/equiv-placed EQUIV_FINAL_DIR=$(V31_BUILD)/equiv-final
V31_CHECKS = $(V31_FLOW) CHECKS_DIR=$(V31_BUILD)/checks SIGNOFF_OUT=$(V31_SIGNOFF_OUT) \
	LIMITS_FILE=signoff/naxos_gemv_v3.limits.toml \
	CHECKS_NETLIST=$(V31_FINAL_DIR)/naxos_gemv.v CHECKS_DEF=$(V31_FINAL_DIR)/naxos_gemv.def \
	CHECKS_DB=$(V31_FINAL_DIR)/naxos_gemv.odb
V31_SHIFT_SDC = constraints/naxos_gemv_v3_1_shift.sdc
V31_VIEWS = $(V31_FLOW) VIEWS_SIGNOFF=$(V31_SIGNOFF_OUT) VIEWS_SHIFT_SDC=$(V31_SHIFT_SDC)

V31_STAGES = synth floorplan place cts grt route final picture check-floorplan density trial-report \
	congestion-picture eco equiv-placed equiv-final
V31_TARGETS = $(addprefix v31-,$(V31_STAGES)) v31-signoff v31-signoff-run v31-own-checks v31-views v31-views-check \
	v31-path-report v31-early v31-footprint-check

.PHONY: $(V31_TARGETS)

# Flow stages, synthesis at 833 ps and equivalence, each as in 3.0
# The 3.1 sources are made first, unless the caller has made them (V31_SOURCES empty).
$(addprefix v31-,$(V31_STAGES)): v31-%: $(V31_SOURCES)
	$(MAKE) --no-print-directory $* $(V31_FLOW)

# Constraints and taps on the placed 3.1 design
v31-early: v31-place
	$(SIGNOFF) run $(V31_CONFIG) --early $(V31_FLOW_BUILD)/place/naxos_gemv.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/v31-early

# Sign-off of 3.1
# As for 3.0, with the footprint check against the 2.0 views, and the 3.1 checks of the port trace against 1.1
# and of the SRAM gate enables in four states.
v31-signoff: v31-final
	$(MAKE) --no-print-directory -j1 -k v31-signoff-run v31-equiv-final v31-own-checks v31-check-floorplan \
	  v31-views v31-views-check v31-path-report v31-footprint-check v31-port-trace v31-four-state \
	  v31-four-state-skip-reset

v31-signoff-run:
	$(SIGNOFF) run $(V31_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/v31-signoff-run.log

v31-own-checks: $(V31_SOURCES)
	$(MAKE) --no-print-directory own-checks $(V31_CHECKS)

v31-views: $(V31_SOURCES)
	$(MAKE) --no-print-directory views $(V31_VIEWS) -o final

v31-views-check: $(V31_SOURCES)
	$(MAKE) --no-print-directory views-check $(V31_VIEWS)

v31-path-report: $(V31_SOURCES)
	$(MAKE) --no-print-directory path-report $(V31_FLOW) PATH_REPORT_DIR=$(V31_BUILD)/paths \
	  PATH_REPORT_DEF=$(V31_FINAL_DIR)/naxos_gemv.def PATH_REPORT_PARASITICS=$(V31_SIGNOFF_OUT)/parasitics \
	  PATH_REPORT_SDC_shift=$(V31_SHIFT_SDC) PATH_REPORT_SCAN_ENABLE=1

# Same die and pins as 2.0
# The 3.0 footprint check, pointed at the 3.1 LEF and a folder of its own.
v31-footprint-check:
	$(MAKE) --no-print-directory v3-footprint-check FOOTPRINT_LEF=$(V31_FLOW_BUILD)/views/naxos_gemv.lef \
	  FOOTPRINT_DIR=$(V31_BUILD)/footprint
