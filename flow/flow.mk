# Layout flow

SYNTH_NETLIST ?= build/synth/naxos_gemv.v
SYNTH_SDC ?= constraints/naxos_gemv_func.sdc
PLACED_NETLIST ?= build/flow/naxos_gemv_placed.v

FLOW_BUILD = build/flow
FLOW_CONFIG = flow/config.mk
FLOW_CONFIG_FILES = flow/config.mk
FLOW_FLOORPLAN = flow/floorplan.tcl
FLOW_EXTRA_INPUTS =
FLOW_KEYS = $(FLOW_BUILD)/keys
ORFS_WORK = $(abspath $(FLOW_BUILD)/orfs)
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/naxos_gemv/base
PLACED_DEF = $(FLOW_BUILD)/place/naxos_gemv.def
FINAL_DIR = $(FLOW_BUILD)/final
LAYOUT_PICTURE = $(FLOW_BUILD)/naxos_gemv.png

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(SYNTH_SDC))

# Run one of the project's own scripts with the flow's settings and libraries
# $(1) script, $(2) log name
flow_script = $(ORFS_MAKE) run RUN_SCRIPT=$(abspath $(1)) RUN_LOG_NAME_STEM=$(2)

# Tool settings that the layout depends on, hashed with the input files
FLOW_SETTINGS = $(OPENROAD_EXE) $(CTS_SKEW_ARGS)

FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(SYNTH_SDC) $(FLOW_CONFIG_FILES) \
	flow/parasitics.tcl $(FLOW_FLOORPLAN) flow/macro_place.tcl flow/scan_swap.tcl flow/pdn.tcl $(FLOW_EXTRA_INPUTS)
PLACE_INPUTS = $(FLOW_KEYS)/floorplan $(wildcard constraints/*.sdc) flow/pins.tcl flow/scan_order.tcl flow/scan_stitch.tcl \
	flow/spares.tcl flow/check_place.tcl flow/write_views.tcl
CTS_INPUTS = $(FLOW_KEYS)/place flow/cts_pre.tcl flow/cts_post.tcl flow/scan_order.tcl flow/scan_reorder.tcl
ROUTE_INPUTS = $(FLOW_KEYS)/cts
FINAL_INPUTS = $(FLOW_KEYS)/route flow/spare_report.tcl

# Run a stage only when the content of its inputs has changed
# $(1) stage, $(2) input files, $(3) result that must exist, $(4) commands, $(5) folder of the keys if not
# FLOW_KEYS
define flow_stage
	@mkdir -p $(or $(5),$(FLOW_KEYS))
	@key=$$({ cat $(2); echo '$(FLOW_SETTINGS)'; } | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(3) ] && [ "$$key" = "$$(cat $(or $(5),$(FLOW_KEYS))/$(1) 2>/dev/null)" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  echo "flow: running $(1)"; \
	  rm -f $(or $(5),$(FLOW_KEYS))/$(1); \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s"; \
	  echo $$key > $(or $(5),$(FLOW_KEYS))/$(1); \
	fi
endef

.PHONY: floorplan place cts route final picture check-floorplan

floorplan: $(SYNTH_NETLIST) $(SYNTH_SDC)
	$(call flow_stage,floorplan,$(FLOORPLAN_INPUTS),$(ORFS_RESULTS)/2_floorplan.odb, \
	  rm -rf $(ORFS_WORK) && mkdir -p $(ORFS_RESULTS) && \
	  cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v && \
	  cp $(SYNTH_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS_MAKE) do-1_synth do-floorplan)

place: floorplan
	$(call flow_stage,place,$(PLACE_INPUTS),$(PLACED_DEF), \
	  $(ORFS_MAKE) do-place && \
	  FLOW_DEF=$(abspath $(PLACED_DEF)) FLOW_NETLIST=$(abspath $(PLACED_NETLIST)) \
	    $(call flow_script,flow/write_views.tcl,3_6_write_views) && \
	  $(call flow_script,flow/check_place.tcl,3_7_check_place))

cts: place
	$(call flow_stage,cts,$(CTS_INPUTS),$(ORFS_RESULTS)/4_cts.odb, \
	  $(ORFS_MAKE) do-cts)

route: cts
	$(call flow_stage,route,$(ROUTE_INPUTS),$(ORFS_RESULTS)/5_route.odb, \
	  $(ORFS_MAKE) do-route)

final: route
	$(call flow_stage,final,$(FINAL_INPUTS),$(FINAL_DIR)/naxos_gemv.gds, \
	  $(ORFS_MAKE) do-finish do-gds && \
	  mkdir -p $(FINAL_DIR) && \
	  cp $(ORFS_RESULTS)/6_final.odb $(FINAL_DIR)/naxos_gemv.odb && \
	  cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/naxos_gemv.def && \
	  cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/naxos_gemv.v && \
	  cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/naxos_gemv.sdc && \
	  cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/naxos_gemv.gds && \
	  $(call flow_script,flow/spare_report.tcl,6_spare_report))

# Picture of the latest layout
# The open OpenROAD draws it, since the router's own build has no drawing.
picture:
	@def=$$(ls -t $(FINAL_DIR)/naxos_gemv.def $(PLACED_DEF) 2>/dev/null | head -n 1 || true); \
	if [ -z "$$def" ]; then echo "flow: no layout to draw, run make place first"; exit 1; fi; \
	echo "flow: drawing $$def"; \
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$$def LAYOUT_PICTURE=$(LAYOUT_PICTURE) \
	  openroad -exit -no_splash -no_init flow/picture.tcl

# Floorplan and scan targets on the placed design
check-floorplan: place
	CHECK_DEF=$(abspath $(PLACED_DEF)) CHECK_CONFIG="$(abspath $(FLOW_CONFIG_FILES))" \
	  CHECK_CHAINS=$(abspath $(FLOW_BUILD)/scan/scan_chains.txt) \
	  $(call flow_script,scripts/check_floorplan.tcl,3_8_check_floorplan)

.PHONY: grt trial-report congestion-picture density

# Global route of a trial, judged before detailed routing
grt: cts
	$(call flow_stage,grt,$(FLOW_KEYS)/cts,$(ORFS_RESULTS)/5_1_grt.odb, \
	  $(ORFS_MAKE) do-5_1_grt)

# Setup at SS, hold at FF, the loop and the worst paths at placement and at global route, and the overflow
TRIAL_DIR = $(FLOW_BUILD)/trial

trial-report: grt density
	@mkdir -p $(TRIAL_DIR)
	for stage in 3_place 5_1_grt; do \
	  TRIAL_STAGE=$$stage TRIAL_LOOP_PATHS=$(abspath scripts/loop_paths.tcl) \
	    TRIAL_DEF=$$([ $$stage = 5_1_grt ] && echo $(abspath $(TRIAL_DIR)/5_1_grt.def)) \
	    $(call flow_script,flow/trial_report.tcl,trial_$$stage) LOG_DIR=$(abspath $(TRIAL_DIR)) || exit 1; \
	done
	grep -h -E 'GRT-9038|GRT-9010|GRT-9011|^Total ' $(ORFS_WORK)/logs/asap7/naxos_gemv/base/5_1_grt.log | tail -n 8 \
	  | tee $(TRIAL_DIR)/overflow.txt
	cp $(ORFS_WORK)/reports/asap7/naxos_gemv/base/congestion.rpt $(TRIAL_DIR)/congestion.rpt
	grep -h '^FIGURE' $(TRIAL_DIR)/trial_3_place.log | sed 's/^FIGURE /place /' > $(TRIAL_DIR)/figures.txt
	grep -h '^FIGURE' $(TRIAL_DIR)/trial_5_1_grt.log | sed 's/^FIGURE /grt /' >> $(TRIAL_DIR)/figures.txt
	grep -h '^FIGURE' $(FLOW_BUILD)/3_9_density.log | sed 's/^FIGURE /place /' >> $(TRIAL_DIR)/figures.txt
	cat $(TRIAL_DIR)/figures.txt

# Congestion map of the trial's global route, drawn by the open OpenROAD, since the router's own build has no
# drawing
congestion-picture:
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(TRIAL_DIR)/5_1_grt.def CONGESTION_PICTURE=$(TRIAL_DIR)/congestion.png \
	  CONGESTION_REPORT=$(TRIAL_DIR)/congestion.rpt openroad -exit -no_splash -no_init flow/congestion_picture.tcl


# Standard-cell density of the placed design against the area that the macros and their halos leave
density: place
	DENSITY_DEF=$(abspath $(PLACED_DEF)) $(call flow_script,scripts/cell_density.tcl,3_9_density) \
	  LOG_DIR=$(abspath $(FLOW_BUILD))

.PHONY: eco

# Timing ECO on the routed design
# The GDS comes from the flow's own merge step, pointed at the ECO's folder.
ECO_DIR = $(FLOW_BUILD)/eco
ECO_DB ?= $(ORFS_RESULTS)/6_final.odb
ECO_SDC ?= $(ORFS_RESULTS)/6_final.sdc
ECO_SPEF ?= $(ORFS_RESULTS)/6_final.spef
ECO_INPUTS = $(ECO_DB) $(ECO_SDC) $(ECO_SPEF) $(FLOW_CONFIG_FILES) flow/eco.tcl

eco: final
	$(call flow_stage,eco,$(ECO_INPUTS),$(ECO_DIR)/6_final.gds, \
	  rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR) && \
	  ECO_DIR=$(abspath $(ECO_DIR)) ECO_DB=$(abspath $(ECO_DB)) ECO_SDC=$(abspath $(ECO_SDC)) \
	    ECO_SPEF=$(abspath $(ECO_SPEF)) \
	    $(call flow_script,flow/eco.tcl,eco) LOG_DIR=$(abspath $(ECO_DIR)/logs) && \
	  $(ORFS_MAKE) do-gds RESULTS_DIR=$(abspath $(ECO_DIR)) OBJECTS_DIR=$(abspath $(ECO_DIR)/objects) \
	    LOG_DIR=$(abspath $(ECO_DIR)/logs))
