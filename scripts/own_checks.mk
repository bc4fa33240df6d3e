# Project checks beside sign-off

CHECKS_DIR = build/checks
CHECKS_NETLIST ?= $(FINAL_DIR)/naxos_gemv.v
CHECKS_DEF ?= $(FINAL_DIR)/naxos_gemv.def
SCAN_CHAIN_REPORT ?= build/flow/scan/scan_chains.txt
SIGNOFF_OUT ?= build/signoff/naxos_gemv
LIMITS_FILE ?= signoff/naxos_gemv.limits.toml
CHECKS_OPENROAD = openroad -exit -no_splash -no_init -threads 4

OWN_CHECKS = scan-shift vt-share loop-slack outline four-state four-state-skip-reset throughput clock-report

.PHONY: own-checks $(OWN_CHECKS)

# Run one check, keep its log and record its result and figures
# $(1) check, $(2) shell command
define run_own_check
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/$(1).result
	@echo "checks: running $(1)"
	@if ( $(2) ) 2>&1 | tee $(CHECKS_DIR)/$(1).log; then result=pass; else result=fail; fi; \
	echo "$(1) $$result $$(sed -n 's/^FIGURE //p' $(CHECKS_DIR)/$(1).log | tr '\n' ' ')" > $(CHECKS_DIR)/$(1).result; \
	echo "checks: $(1) $$result"; \
	test $$result = pass
endef

# Scan shift through every chain of the stitched netlist
SCAN_BENCH = $(CHECKS_DIR)/scan/scan_shift_tb.sv
SCAN_SHIFT_COMMAND = tclsh scripts/scan_shift_bench.tcl $(SCAN_CHAIN_REPORT) $(CHECKS_NETLIST) $(SCAN_BENCH) && \
	$(SIM_SCAN_SHIFT) $(wildcard sim/*.sv) $(CHECKS_NETLIST) $(SCAN_BENCH)

scan-shift: $(CELL_MODELS)
	$(call run_own_check,scan-shift,$(SCAN_SHIFT_COMMAND))

# SLVT share of the standard cells
vt-share:
	$(call run_own_check,vt-share,python3 scripts/vt_share.py $(CHECKS_DEF))

# Worst setup slack of the scoreboard loop at SS
# Parasitics come from the sign-off run, else from the flow's final stage, each
# paired with the DEF that it was extracted from.
LOOP_PARASITICS = $(SIGNOFF_OUT)/parasitics/SS.spef $(CHECKS_DEF) $(ORFS_RESULTS)/6_final.spef $(ORFS_RESULTS)/6_final.def
LOOP_SLACK_COMMAND = LOOP_DEF=$(CHECKS_DEF) LOOP_SDC=$(SYNTH_SDC) LOOP_PARASITICS="$(LOOP_PARASITICS)" \
	$(CHECKS_OPENROAD) scripts/loop_slack.tcl

loop-slack:
	$(call run_own_check,loop-slack,$(LOOP_SLACK_COMMAND))

# Die and core size and aspect
outline:
	$(call run_own_check,outline,OUTLINE_DEF=$(CHECKS_DEF) $(CHECKS_OPENROAD) scripts/outline_check.tcl)

# No control output unknown after reset, and the same bench without reset must fail
FOUR_STATE_RUN = $(SIM_FOUR_STATE) $(SYNTH_RTL) $(wildcard sim/*.sv) scripts/four_state_tb.sv --top four_state_tb --seed 1
FOUR_STATE_SKIP_LOG = $(CHECKS_DIR)/four-state-skip-reset.sim.log
FOUR_STATE_SKIP_COMMAND = \
	if $(FOUR_STATE_RUN) +skip_reset > $(FOUR_STATE_SKIP_LOG) 2>&1; then \
	  echo "four-state: FAIL the run without reset passed"; exit 1; \
	fi; \
	grep '^four-state:' $(FOUR_STATE_SKIP_LOG) || true; \
	grep -q '^0 passed, 1 failed' $(FOUR_STATE_SKIP_LOG) || \
	  { echo "four-state: FAIL the run without reset broke before its own verdict"; exit 1; }; \
	echo "four-state: the run without reset failed, as it must"

four-state:
	$(call run_own_check,four-state,$(FOUR_STATE_RUN))

four-state-skip-reset:
	$(call run_own_check,four-state-skip-reset,$(FOUR_STATE_SKIP_COMMAND))

# Workload throughput from the sign-off report
throughput:
	$(call run_own_check,throughput,python3 scripts/throughput.py $(SIGNOFF_OUT)/report.json $(LIMITS_FILE))

# Clock tree insertion delay, skew and size at SS and FF
# It reads the final database, which the open OpenROAD cannot, so it runs in the flow's own tool.
CHECKS_DB ?= $(FINAL_DIR)/naxos_gemv.odb
CLOCK_REPORT_CLOCKS ?= clk pclk
CLOCK_REPORT_COMMAND = for corner in SS FF; do \
	  CLOCK_DB=$(CHECKS_DB) CLOCK_SDC=$(SYNTH_SDC) CLOCK_CORNER=$$corner \
	  CLOCK_NAMES="$(CLOCK_REPORT_CLOCKS)" CLOCK_WORK_DIR=$(CHECKS_DIR)/clock-report \
	  $(OPENROAD_EXE) -exit -no_splash -threads 4 scripts/clock_report.tcl || exit 1; \
	done

clock-report:
	$(call run_own_check,clock-report,$(CLOCK_REPORT_COMMAND))

# Run every check, then write the summary table
# A check that fails leaves the others running, and a check without a result counts as failed.
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(foreach check,$(OWN_CHECKS),$(CHECKS_DIR)/$(check).result)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS) || true
	@passed=0; failed=0; \
	{ printf '%-24s %-8s %-20s %s\n' check result figure value; \
	  for check in $(OWN_CHECKS); do \
	    result="not run"; figures=""; \
	    if [ -f $(CHECKS_DIR)/$$check.result ]; then read -r name result figures < $(CHECKS_DIR)/$$check.result || true; fi; \
	    if [ "$$result" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    set -- $$figures; \
	    if [ $$# -lt 2 ]; then printf '%-24s %-8s %-20s %s\n' $$check "$$result" - -; fi; \
	    while [ $$# -ge 2 ]; do printf '%-24s %-8s %-20s %s\n' $$check "$$result" $$1 $$2; shift 2; done; \
	  done; \
	} > $(CHECKS_DIR)/summary.txt; \
	cat $(CHECKS_DIR)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
