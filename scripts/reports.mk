# Timing reports beside sign-off

PATH_REPORT_DIR ?= build/paths
PATH_REPORT_DEF ?= $(FINAL_DIR)/naxos_gemv.def
PATH_REPORT_PARASITICS ?= build/signoff/naxos_gemv/parasitics
PATH_REPORT_SDC_func ?= $(SYNTH_SDC)
PATH_REPORT_SDC_shift ?= constraints/naxos_gemv_shift.sdc
PATH_REPORT_SCAN_ENABLE ?= 0
PATH_REPORT_OPENROAD = openroad -exit -no_splash -no_init -threads 1
PATH_REPORT_RUNS = func:SS func:FF shift:SS shift:FF
PATH_REPORT_COLUMNS = mode corner check kind slack_ps depth launch_clock_ps start_ps cells_ps wires_ps \
	capture_clock_ps margin_ps largest_cell largest_cell_ps largest_wire largest_wire_ps estimate startpoint endpoint

.PHONY: path-report

# Worst path of each kind, setup at SS and hold at FF in each mode
# The four runs go side by side on one thread each, and the table is written
# only when every run has passed.
path-report:
	@mkdir -p $(PATH_REPORT_DIR)
	@rm -f $(PATH_REPORT_DIR)/paths.tsv $(PATH_REPORT_DIR)/paths.txt
	@echo "path report: $(PATH_REPORT_DEF) with parasitics from $(PATH_REPORT_PARASITICS)"
	@pids=""; \
	for run in $(PATH_REPORT_RUNS); do \
	  mode=$${run%:*}; corner=$${run#*:}; \
	  PATHS_DEF=$(PATH_REPORT_DEF) PATHS_SPEF=$(PATH_REPORT_PARASITICS)/$$corner.spef \
	    PATHS_SDC=$$([ $$mode = func ] && echo $(PATH_REPORT_SDC_func) || echo $(PATH_REPORT_SDC_shift)) PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_SCAN_ENABLE=$(PATH_REPORT_SCAN_ENABLE) \
	    PATHS_TABLE=$(PATH_REPORT_DIR)/$${mode}_$$corner.tsv \
	    $(PATH_REPORT_OPENROAD) scripts/path_report.tcl > $(PATH_REPORT_DIR)/$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for run in $(PATH_REPORT_RUNS); do \
	  log=$(PATH_REPORT_DIR)/$${run%:*}_$${run#*:}.log; \
	  grep -E '^path report: (FAIL|PASS|no )' $$log || echo "path report: FAIL $$log ended without a verdict"; \
	done; \
	test $$failed -eq 0
	@{ echo "$(PATH_REPORT_COLUMNS)" | tr ' ' '\t'; \
	  for run in $(PATH_REPORT_RUNS); do cat $(PATH_REPORT_DIR)/$${run%:*}_$${run#*:}.tsv; done; } \
	  > $(PATH_REPORT_DIR)/paths.tsv
	@cut -f 1-6,9,10,13,14,17-19 $(PATH_REPORT_DIR)/paths.tsv | column -t -s "$$(printf '\t')" \
	  > $(PATH_REPORT_DIR)/paths.txt
	@cat $(PATH_REPORT_DIR)/paths.txt
	@echo "path report: wrote $(PATH_REPORT_DIR)/paths.tsv and paths.txt"
