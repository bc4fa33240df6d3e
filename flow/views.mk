# Hand-off views

# Hand-off views of the final layout
# Each mode's constraints are written stand-alone first. The functional ones, without their driving cells,
# then give each corner's timing model, in a session of its own.
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift
VIEWS_SDC = $(VIEWS_DIR)/work/naxos_gemv_model.sdc
VIEWS_SHIFT_SDC ?= constraints/naxos_gemv_shift.sdc
VIEWS_INPUTS = $(FLOW_KEYS)/final $(FLOW_CONFIG_FILES) flow/views.tcl flow/handoff_sdc.tcl \
	scripts/views_readback.py scripts/views_readback.tcl scripts/views_common.tcl $(wildcard constraints/*.sdc)
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
	VIEWS_DB=$(abspath $(FINAL_DIR)/naxos_gemv.odb) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	VIEWS_SPEF=$(ORFS_RESULTS)/6_final.spef VIEWS_GDS=$(abspath $(FINAL_DIR)/naxos_gemv.gds) \
	VIEWS_NETLIST=$(abspath $(FINAL_DIR)/naxos_gemv.v)

# The open timer and KLayout read the views back
VIEWS_STA ?= sta -no_init -no_splash -threads 4 -exit
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Read each view once
# Each corner's netlist session reads one mode's constraints: func at slow and shift at fast.
define views_readback
	$(VIEWS_PYTHON) scripts/views_readback.py --top naxos_gemv --gds $(VIEWS_DIR)/naxos_gemv.gds \
	  --lef $(VIEWS_DIR)/naxos_gemv.lef --netlist $(VIEWS_DIR)/naxos_gemv.v --config $(FLOW_CONFIG_FILES) && \
	for pair in slow:func fast:shift; do \
	  for part in model netlist; do \
	    VIEWS_DIR=$(VIEWS_DIR) READBACK_TOP=naxos_gemv READBACK_CORNER=$${pair%:*} READBACK_MODE=$${pair#*:} \
	      READBACK_PART=$$part $(VIEWS_STA) scripts/views_readback.tcl || exit 1; \
	  done; \
	done
endef

.PHONY: views views-readback views-check

views: final
	$(call flow_stage,views,$(VIEWS_INPUTS),$(VIEWS_DIR)/naxos_gemv.lef, \
	  rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/work && \
	  for mode in $(VIEW_MODES); do \
	    $(VIEWS_ENV) VIEW_MODE=$$mode VIEWS_MODE_SDC=$(CURDIR)/$$([ $$mode = func ] && echo $(SYNTH_SDC) || echo $(VIEWS_SHIFT_SDC)) \
	      $(call flow_script,flow/handoff_sdc.tcl,views_$$mode) LOG_DIR=$(abspath $(VIEWS_DIR)/logs) || exit 1; \
	  done && \
	  grep -v '^set_driving_cell' $(VIEWS_DIR)/naxos_gemv_func.sdc > $(VIEWS_SDC) && \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_ENV) VIEW_CORNER=$$corner \
	      $(call flow_script,flow/views.tcl,views_$$corner) LOG_DIR=$(abspath $(VIEWS_DIR)/logs) || exit 1; \
	  done && \
	  $(VIEWS_ENV) VIEW_CORNER= $(call flow_script,flow/views.tcl,views) LOG_DIR=$(abspath $(VIEWS_DIR)/logs) && \
	  { $(views_readback); } 2>&1 | tee $(VIEWS_DIR)/readback.log)

# Read the views back again without writing them
views-readback:
	{ $(views_readback); } 2>&1 | tee $(VIEWS_DIR)/readback.log

# Hand-off views against sign-off
# The stand-alone constraints must give sign-off's slack per clock with its parasitics and libraries, and
# each timing model the netlist's slack per port and per port group. Sign-off's results must be in
# VIEWS_SIGNOFF.
VIEWS_SIGNOFF ?= build/signoff/naxos_gemv
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_TOLERANCE_PCT = 2

views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@failed=0; \
	{ for mode in $(VIEW_MODES); do \
	    for corner in SS FF; do \
	      CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SIGNOFF=$(VIEWS_SIGNOFF) CHECK_VIEWS=$(VIEWS_DIR) \
	        CHECK_DIR=$(VIEWS_CHECK_DIR) CHECK_TOLERANCE_PCT=$(VIEWS_TOLERANCE_PCT) CHECK_TOP=naxos_gemv \
	        $(VIEWS_STA) scripts/handoff_sdc_check.tcl || failed=1; \
	    done; \
	  done; \
	  for corner in $(VIEW_CORNERS); do \
	    for part in model netlist; do \
	      COMPARE_PART=$$part COMPARE_CORNER=$$corner COMPARE_VIEWS=$(VIEWS_DIR) COMPARE_DIR=$(VIEWS_CHECK_DIR) \
	        COMPARE_TOP=naxos_gemv $(VIEWS_STA) scripts/liberty_compare.tcl || failed=1; \
	    done; \
	  done; \
	  test $$failed -eq 0; \
	} 2>&1 | tee $(VIEWS_CHECK_DIR)/check.log
