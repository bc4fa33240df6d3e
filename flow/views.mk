# Hand-off views

# Hand-off views of the final layout
# Each corner's timing model is written in a session of its own.
VIEWS_DIR = $(FLOW_BUILD)/views
VIEW_CORNERS = slow fast
VIEWS_SDC = $(VIEWS_DIR)/work/naxos_gemv_model.sdc
VIEWS_INPUTS = $(FLOW_KEYS)/final flow/config.mk flow/views.tcl $(wildcard constraints/*.sdc)
VIEWS_ENV = VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEW_CORNERS="$(VIEW_CORNERS)" \
	VIEWS_DB=$(abspath $(FINAL_DIR)/naxos_gemv.odb) VIEWS_SDC=$(abspath $(VIEWS_SDC)) \
	VIEWS_SPEF=$(ORFS_RESULTS)/6_final.spef VIEWS_GDS=$(abspath $(FINAL_DIR)/naxos_gemv.gds) \
	VIEWS_NETLIST=$(abspath $(FINAL_DIR)/naxos_gemv.v) VIEWS_MODE_SDC_FILES="$(abspath $(wildcard constraints/*.sdc))"

.PHONY: views

views: final
	$(call flow_stage,views,$(VIEWS_INPUTS),$(VIEWS_DIR)/naxos_gemv.lef, \
	  rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)/work && \
	  grep -v '^set_driving_cell' constraints/naxos_gemv_func.sdc > $(VIEWS_SDC) && \
	  for corner in $(VIEW_CORNERS); do \
	    $(VIEWS_ENV) VIEW_CORNER=$$corner \
	      $(call flow_script,flow/views.tcl,views_$$corner) LOG_DIR=$(abspath $(VIEWS_DIR)/logs) || exit 1; \
	  done && \
	  $(VIEWS_ENV) VIEW_CORNER= $(call flow_script,flow/views.tcl,views) LOG_DIR=$(abspath $(VIEWS_DIR)/logs))
