# Release 1.1 as an ECO on the routed 1.0 database

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG = signoff/naxos_gemv_eco.toml

# Fixes and test changes, applied in name order to a copy of the 1.0 sources
ECO_RTL_PATCHES ?= $(sort $(wildcard eco/rtl/*.patch))
ECO_TEST_PATCHES ?= $(sort $(wildcard eco/tests/*.patch))

.PHONY: eco-src eco-function

# Copy the sources and apply the patches
# The copy is made in a scratch folder and replaces the last one only if its content differs, so that a run that
# reads the copy is not disturbed by a call that changes nothing.
eco-src:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model sim design.json $(ECO_SRC).new/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC).new -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@if [ -d $(ECO_SRC) ] && diff -r -q $(ECO_SRC) $(ECO_SRC).new > /dev/null; then \
	  rm -rf $(ECO_SRC).new; echo "eco: patched sources are up to date"; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); echo "eco: patched sources written to $(ECO_SRC)"; \
	fi

# Specification checks of the patched RTL and testbench
ECO_FUNCTION_CHECKS ?= lock,design,bench

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only $(ECO_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/eco-function

# Synthesis of the patched RTL with the project's synthesis script
ECO_SYNTH_DIR = $(ECO_BUILD)/synth
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: eco-synth

eco-synth: eco-src
	$(MAKE) --no-print-directory synth RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)

# Patch of the changed logic: the cones of the registers and ports that the fixes change, cut where the 1.0
# netlist already computes the same function and mapped onto the spare cells' masters
ECO_PATCH_DIR = $(ECO_BUILD)/patch
ECO_PATCH = $(ECO_PATCH_DIR)/patch.tcl
ECO_BASE_NETLIST = $(FINAL_DIR)/naxos_gemv.v

.PHONY: eco-patch eco-layout eco-final

eco-patch: eco-synth final
	@mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_SYNTH_DIR)/naxos_gemv.v \
	  $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) --spares $(FLOW_BUILD)/spares/spare_cells.txt --out $(ECO_PATCH_DIR) \
	  2>&1 | tee $(ECO_PATCH_DIR)/patch.log
	python3 eco/patch_to_tcl.py $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH)

# Metal-only change of the routed 1.0 database
# The stage runs again only when the patch, the script or the 1.0 layout changes. Its key is kept as the final
# stage of the ECO's build folder, which the views of 1.1 then key on.
ECO_LAYOUT_DIR = $(ECO_BUILD)/layout
ECO_FINAL_DIR = $(ECO_BUILD)/final
ECO_LAYOUT_INPUTS = $(ECO_PATCH) eco/eco_layout.tcl eco/all_layer.txt $(FLOW_BUILD)/keys/final $(SCAN_CHAIN_REPORT) \
	flow/config.mk

eco-layout: eco-patch
	$(call flow_stage,final,$(ECO_LAYOUT_INPUTS),$(ECO_FINAL_DIR)/naxos_gemv.gds, \
	  rm -rf $(ECO_LAYOUT_DIR) $(ECO_FINAL_DIR) && mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_FINAL_DIR) && \
	  ECO_DIR=$(abspath $(ECO_LAYOUT_DIR)) ECO_BASE_DB=$(abspath $(FINAL_DIR)/naxos_gemv.odb) \
	    ECO_BASE_SDC=$(abspath $(FINAL_DIR)/naxos_gemv.sdc) ECO_BASE_CHAINS=$(abspath $(SCAN_CHAIN_REPORT)) \
	    ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_ALL_LAYER=$(abspath eco/all_layer.txt) \
	    $(call flow_script,eco/eco_layout.tcl,eco_layout) LOG_DIR=$(abspath $(ECO_LAYOUT_DIR)/logs) && \
	  $(ORFS_MAKE) do-gds RESULTS_DIR=$(abspath $(ECO_LAYOUT_DIR)) OBJECTS_DIR=$(abspath $(ECO_LAYOUT_DIR)/objects) \
	    LOG_DIR=$(abspath $(ECO_LAYOUT_DIR)/logs) && \
	  for kind in odb def v sdc gds spef; do cp $(ECO_LAYOUT_DIR)/6_final.$$kind $(ECO_FINAL_DIR)/naxos_gemv.$$kind; done && \
	  cp $(ECO_LAYOUT_DIR)/scan_chains.txt $(ECO_LAYOUT_DIR)/eco_record.txt $(ECO_FINAL_DIR)/,$(ECO_BUILD)/keys)


# Floorplan, scan and spare targets on the changed layout, with the spares that the ECO used
.PHONY: eco-check-floorplan

eco-check-floorplan: eco-layout
	CHECK_DEF=$(abspath $(ECO_FINAL_DIR)/naxos_gemv.def) CHECK_CONFIG="$(abspath $(FLOW_CONFIG_FILES))" \
	  CHECK_CHAINS=$(abspath $(ECO_FINAL_DIR)/scan_chains.txt) CHECK_ECO_RECORD=$(abspath $(ECO_FINAL_DIR)/eco_record.txt) \
	  $(call flow_script,scripts/check_floorplan.tcl,eco_check_floorplan) LOG_DIR=$(abspath $(ECO_BUILD)/logs)

# Sign-off of 1.1
# As for 1.0: sign-off, equivalence of the changed netlist with the patched RTL, the project's own checks and the
# views, each run even when an earlier one fails.
ECO_SIGNOFF_OUT = build/signoff/naxos_gemv_eco
ECO_CHECKS = CHECKS_DIR=$(ECO_BUILD)/checks CHECKS_NETLIST=$(ECO_FINAL_DIR)/naxos_gemv.v \
	CHECKS_DEF=$(ECO_FINAL_DIR)/naxos_gemv.def CHECKS_DB=$(ECO_FINAL_DIR)/naxos_gemv.odb \
	SCAN_CHAIN_REPORT=$(ECO_FINAL_DIR)/scan_chains.txt SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
	LOOP_PARASITICS="$(ECO_SIGNOFF_OUT)/parasitics/SS.spef $(ECO_FINAL_DIR)/naxos_gemv.def" \
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR)
ECO_VIEWS = FLOW_BUILD=$(ECO_BUILD) FINAL_DIR=$(ECO_FINAL_DIR) ORFS_RESULTS=$(abspath $(ECO_LAYOUT_DIR)) \
	VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT)

.PHONY: eco-signoff eco-signoff-run eco-equiv eco-own-checks eco-views eco-views-check eco-path-report

eco-signoff: eco-layout
	$(MAKE) --no-print-directory -j1 -k eco-signoff-run eco-equiv eco-own-checks eco-check-floorplan eco-spare-report eco-views \
	  eco-views-check eco-path-report

eco-signoff-run:
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/eco-signoff-run.log

eco-equiv:
	$(MAKE) --no-print-directory equiv-final $(ECO_CHECKS) FINAL_DIR=$(ECO_FINAL_DIR)

eco-own-checks:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

eco-views:
	$(MAKE) --no-print-directory views $(ECO_VIEWS) -o final

eco-views-check:
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

eco-path-report:
	$(MAKE) --no-print-directory path-report PATH_REPORT_DIR=$(ECO_BUILD)/paths \
	  PATH_REPORT_DEF=$(ECO_FINAL_DIR)/naxos_gemv.def PATH_REPORT_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics

# Pictures of the whole block and of the changed area, with the rerouted nets and used spares marked
.PHONY: eco-picture

eco-picture:
	QT_QPA_PLATFORM=offscreen ECO_DEF=$(ECO_FINAL_DIR)/naxos_gemv.def ECO_RECORD=$(ECO_FINAL_DIR)/eco_record.txt \
	  ECO_PICTURE_BLOCK=$(ECO_BUILD)/eco_block.png ECO_PICTURE_AREA=$(ECO_BUILD)/eco_area.png \
	  openroad -exit -no_splash -no_init eco/picture.tcl

# Spare cells of 1.1, used and free, checked against the changed layout
.PHONY: eco-spare-report

eco-spare-report:
	python3 eco/spare_report.py --spares $(FLOW_BUILD)/spares/spare_cells.txt --record $(ECO_FINAL_DIR)/eco_record.txt \
	  --def $(ECO_FINAL_DIR)/naxos_gemv.def --out $(ECO_FINAL_DIR)/spare_cells.txt

# Testbench on the three-lane fallback of the patched RTL, outside CI
# The script reads the design description and the sources from its working folder, here the patched copy.
.PHONY: eco-bench-lanes3

eco-bench-lanes3: eco-src
	cd $(ECO_SRC) && $(CURDIR)/scripts/bench_lanes3.sh "$(SIM_FOUR_STATE)"
