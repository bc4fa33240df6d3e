# Release 3.0: 2.0 at 1.2 GHz

V3_BUILD = build/v3
V3_FLOW_BUILD = $(V3_BUILD)/flow
V3_CONFIG = signoff/naxos_gemv_v3.toml
V3_SDC = constraints/naxos_gemv_v3_func.sdc
V3_SYNTH_DIR = $(V3_BUILD)/synth
V3_FINAL_DIR = $(V3_FLOW_BUILD)/final
V3_SIGNOFF_OUT = build/signoff/naxos_gemv_v3

# The 2.0 flow with the 3.0 constraints, its own synthesis and a build folder of its own
V3_FLOW = $(V2_FLOW) FLOW_BUILD=$(V3_FLOW_BUILD) FLOW_CONFIG=flow/v3/config.mk \
	FLOW_CONFIG_FILES="flow/config.mk flow/v2/config.mk flow/v3/config.mk" \
	FLOW_EXTRA_INPUTS="flow/v2/fastroute.tcl flow/v3/footprint.tcl flow/v3/pins_2v0.tcl" \
	SYNTH_DIR=$(V3_SYNTH_DIR) SYNTH_SDC=$(V3_SDC) PLACED_NETLIST=$(V3_FLOW_BUILD)/naxos_gemv_placed.v \
	SCAN_CHAIN_REPORT=$(abspath $(V3_FLOW_BUILD))/scan/scan_chains.txt \
	SPARE_CELL_REPORT=$(abspath $(V3_FLOW_BUILD))/spares/spare_cells.txt \
	EQUIV_PLACED_DIR=$(V3_BUILD)/equiv-placed EQUIV_FINAL_DIR=$(V3_BUILD)/equiv-final
V3_CHECKS = $(V3_FLOW) CHECKS_DIR=$(V3_BUILD)/checks SIGNOFF_OUT=$(V3_SIGNOFF_OUT) \
	LIMITS_FILE=signoff/naxos_gemv_v3.limits.toml \
	CHECKS_NETLIST=$(V3_FINAL_DIR)/naxos_gemv.v CHECKS_DEF=$(V3_FINAL_DIR)/naxos_gemv.def \
	CHECKS_DB=$(V3_FINAL_DIR)/naxos_gemv.odb
V3_VIEWS = $(V3_FLOW) VIEWS_SIGNOFF=$(V3_SIGNOFF_OUT)

V3_STAGES = synth floorplan place cts grt route final picture check-floorplan density trial-report \
	congestion-picture eco equiv-placed equiv-final
V3_TARGETS = $(addprefix v3-,$(V3_STAGES)) v3-signoff v3-signoff-run v3-own-checks v3-views v3-views-check \
	v3-path-report v3-early v3-footprint-check

.PHONY: $(V3_TARGETS)

# Flow stages, synthesis at 833 ps and equivalence, each as in 2.0
# The patched sources are made first, unless the caller has made them (V3_SOURCES empty).
V3_SOURCES ?= eco-src

$(addprefix v3-,$(V3_STAGES)): v3-%: $(V3_SOURCES)
	$(MAKE) --no-print-directory $* $(V3_FLOW)

# Constraints and taps on the placed 3.0 design
v3-early: v3-place
	$(SIGNOFF) run $(V3_CONFIG) --early $(V3_FLOW_BUILD)/place/naxos_gemv.def -j $(SIGNOFF_JOBS) \
	  --out build/signoff/v3-early

# Sign-off of 3.0
# As for 2.0, with the footprint check against the 2.0 views added.
v3-signoff: v3-final
	$(MAKE) --no-print-directory -j1 -k v3-signoff-run v3-equiv-final v3-own-checks v3-check-floorplan v3-views \
	  v3-views-check v3-path-report v3-footprint-check

v3-signoff-run:
	$(SIGNOFF) run $(V3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/v3-signoff-run.log

v3-own-checks: $(V3_SOURCES)
	$(MAKE) --no-print-directory own-checks $(V3_CHECKS)

v3-views: $(V3_SOURCES)
	$(MAKE) --no-print-directory views $(V3_VIEWS) -o final

v3-views-check: $(V3_SOURCES)
	$(MAKE) --no-print-directory views-check $(V3_VIEWS)

v3-path-report: $(V3_SOURCES)
	$(MAKE) --no-print-directory path-report $(V3_FLOW) PATH_REPORT_DIR=$(V3_BUILD)/paths \
	  PATH_REPORT_DEF=$(V3_FINAL_DIR)/naxos_gemv.def PATH_REPORT_PARASITICS=$(V3_SIGNOFF_OUT)/parasitics

# Same die and pins as 2.0
# The 3.0 LEF is held to the 2.0 LEF, which the 2.0 views give, and a copy with one pin moved must fail.
FOOTPRINT_DIR = $(V3_BUILD)/footprint
FOOTPRINT_REFERENCE = $(V2_FLOW_BUILD)/views/naxos_gemv.lef
FOOTPRINT_LEF = $(V3_FLOW_BUILD)/views/naxos_gemv.lef

v3-footprint-check: v2-views
	@mkdir -p $(FOOTPRINT_DIR)
	python3 scripts/footprint_check.py $(FOOTPRINT_REFERENCE) $(FOOTPRINT_LEF) | tee $(FOOTPRINT_DIR)/check.log
	python3 scripts/footprint_check.py --move-pin $(FOOTPRINT_REFERENCE) $(FOOTPRINT_LEF) \
	  | tee $(FOOTPRINT_DIR)/moved_pin.log
