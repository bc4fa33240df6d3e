# Release 3.1: power patches on the 1.1 sources

V31_SRC = build/v31/src
V31_CONFIG = signoff/naxos_gemv_v3_1.toml

# Targets that need the sources make them first, unless the caller has made them (V31_SOURCES empty).
V31_SOURCES ?= v31-src

# RTL patches, applied in name order to a copy of the patched 1.1 sources, and then the test patches
V31_RTL_PATCHES ?= $(sort $(wildcard power/rtl/*.patch))
V31_TEST_PATCHES ?= $(sort $(wildcard power/tests/*.patch))
V31_RTL_FILES = $(patsubst rtl/%,$(V31_SRC)/rtl/%,$(wildcard rtl/*.sv))

.PHONY: v31-src v31-function

# Copy the patched 1.1 sources and apply the 3.1 patches
# As for 1.1, the copy replaces the last one only if its content differs.
# $(1) folder, $(2) patches
define v31_patched_copy
	@rm -rf $(1).new
	@mkdir -p $(1).new
	@cp -r $(ECO_SRC)/. $(1).new/
	@for patch in $(2); do \
	  echo "v31: applying $$patch to $(1)"; \
	  patch -d $(1).new -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	@if [ -d $(1) ] && diff -r -q $(1) $(1).new > /dev/null; then \
	  rm -rf $(1).new; echo "v31: $(1) is up to date"; \
	else \
	  rm -rf $(1) && mv $(1).new $(1); echo "v31: patched sources written to $(1)"; \
	fi
endef

v31-src: eco-src
	$(call v31_patched_copy,$(V31_SRC),$(V31_RTL_PATCHES) $(V31_TEST_PATCHES))

# The 3.1 sources without the SRAM clock gates, the reference of the port trace
V31_REF_SRC = build/v31/ref
V31_GATE_PATCH = power/rtl/p1_sram_clock_gates.patch

.PHONY: v31-ref-src

v31-ref-src: eco-src
	$(call v31_patched_copy,$(V31_REF_SRC),$(filter-out $(V31_GATE_PATCH),$(V31_RTL_PATCHES)) $(V31_TEST_PATCHES))

# Specification checks of the 3.1 sources, with the bench at 833 ps
V31_FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

v31-function: v31-src
	$(SIGNOFF) run $(V31_CONFIG) --only $(V31_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/v31-function

# The locked bench at 833 ps on the 3.0 sources (the patched 1.1 sources)
# The 3.0 design description runs the bench at 1 ns, so a copy of it at 833 ps is written into the build folder
# with a configuration that differs from 3.0's in that alone.
V3_BENCH_833 = build/v3-bench-833

.PHONY: v3-bench-833

v3-bench-833: eco-src
	@mkdir -p $(V3_BENCH_833)
	sed -e 's/"period_ns": 1.0,/"period_ns": 0.833,/' -e 's/"target_ns": 1.0/"target_ns": 0.833/' eco/design.json \
	  > $(V3_BENCH_833)/design.json
	sed -e 's#^design = .*#design = "$(V3_BENCH_833)/design.json"#' -e 's#^\[power\]#[vars]#' \
	  -e 's#^workload = .*##' signoff/naxos_gemv_v3.toml > $(V3_BENCH_833)/naxos_gemv_v3.toml
	grep -q '"period_ns": 0.833' $(V3_BENCH_833)/design.json
	$(SIGNOFF) run $(V3_BENCH_833)/naxos_gemv_v3.toml --only design,bench -j $(SIGNOFF_JOBS) --out build/signoff/v3-bench-833

# Specification checks of the 3.1 sources with the bench at 1 ns
# At 833 ps two runs of the locked bench fail on the 3.0 and 3.1 sources alike, and coverage and mutants need
# every run to pass, so they are also judged at 1 ns, from a copy of the 3.1 design description that differs in
# the period alone.
V31_1NS = build/v31-1ns

.PHONY: v31-function-1ns

v31-function-1ns: v31-src
	@mkdir -p $(V31_1NS)
	sed -e 's/"period_ns": 0.833,/"period_ns": 1.0,/' -e 's/"target_ns": 0.833/"target_ns": 1.0/' power/design.json \
	  > $(V31_1NS)/design.json
	sed -e 's#^design = .*#design = "$(V31_1NS)/design.json"#' $(V31_CONFIG) > $(V31_1NS)/naxos_gemv_v3_1.toml
	grep -q '"period_ns": 1.0' $(V31_1NS)/design.json
	$(SIGNOFF) run $(V31_1NS)/naxos_gemv_v3_1.toml --only $(V31_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) \
	  --out build/signoff/v31-function-1ns

# Port trace of the 3.1 sources against the same sources without the SRAM clock gates
# Every bench run of the 3.1 design description, at 833 ps and 1 ns, drives a twin top that holds a copy of each
# and compares their outputs after every edge of clk and pclk. Two runs fail the bench at 833 ps on both sources,
# so the bench verdict is recorded beside each run and only a difference or a run without its end line fails.
V31_TRACE = build/v31/trace
PORT_TRACE = PORT_TRACE_SIM="$(SIM_PORT_TRACE)" tclsh scripts/port_trace.tcl $(V31_REF_SRC) $(V31_SRC)

.PHONY: v31-port-trace v31-port-trace-selftest

V31_REF_SOURCES ?= v31-ref-src

v31-port-trace: $(V31_SOURCES) $(V31_REF_SOURCES)
	@mkdir -p $(V31_TRACE)
	$(PORT_TRACE) $(V31_TRACE) power/design.json trace 2>&1 | tee $(V31_TRACE)/trace.log

# The same comparison with the gate of one 3.1 scale bank held off, which must fail
v31-port-trace-selftest: $(V31_SOURCES) $(V31_REF_SOURCES)
	@mkdir -p $(V31_TRACE)/selftest
	$(PORT_TRACE) $(V31_TRACE)/selftest power/design.json selftest 2>&1 | tee $(V31_TRACE)/selftest.log

# Power breakdown of 3.0 and 3.1
# The 3.0 breakdown runs sign-off's power check alone on the routed 3.0 database; the 3.1 breakdown reads the
# power check of the 3.1 sign-off run.
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --limits signoff/naxos_gemv_v3.limits.toml --period-ns 0.833

.PHONY: v3-power-breakdown v31-power-breakdown

v3-power-breakdown: v3-final
	$(SIGNOFF) run $(V3_CONFIG) --only power -j $(SIGNOFF_JOBS) --out build/signoff/v3-power
	$(POWER_BREAKDOWN) build/signoff/v3-power --netlist $(V3_FINAL_DIR)/naxos_gemv.v | tee build/v3/power_breakdown.txt

v31-power-breakdown:
	$(POWER_BREAKDOWN) $(V31_SIGNOFF_OUT) --netlist $(V31_FINAL_DIR)/naxos_gemv.v | tee $(V31_BUILD)/power_breakdown.txt

# Four-state check of the 3.1 RTL with the SRAM clock enables
# As four-state and four-state-skip-reset, with a bench that also watches the enable of the clock gate in each
# of the ten SRAM wrappers. The run without reset must fail on the enables too, or the new check is not seen to
# fail.
V31_FOUR_STATE_RUN = $(SIM_FOUR_STATE) $(V31_RTL_FILES) $(V31_SRC)/sim/*.sv scripts/four_state_gates_tb.sv \
	--top four_state_gates_tb --seed 1
V31_FOUR_STATE_SKIP_LOG = $(V31_BUILD)/checks/four-state-gates-skip-reset.sim.log
V31_FOUR_STATE_SKIP_COMMAND = \
	if $(V31_FOUR_STATE_RUN) +skip_reset > $(V31_FOUR_STATE_SKIP_LOG) 2>&1; then \
	  echo "four-state: FAIL the run without reset passed"; exit 1; \
	fi; \
	grep '^four-state:' $(V31_FOUR_STATE_SKIP_LOG) | tail -n 3 || true; \
	grep -q '^0 passed, 1 failed' $(V31_FOUR_STATE_SKIP_LOG) || \
	  { echo "four-state: FAIL the run without reset broke before its own verdict"; exit 1; }; \
	grep -Eq ', [1-9][0-9]* with an unknown SRAM clock enable' $(V31_FOUR_STATE_SKIP_LOG) || \
	  { echo "four-state: FAIL the run without reset saw no unknown SRAM clock enable"; exit 1; }; \
	echo "four-state: the run without reset failed, as it must"

.PHONY: v31-four-state v31-four-state-skip-reset

v31-four-state v31-four-state-skip-reset: CHECKS_DIR = $(V31_BUILD)/checks

v31-four-state: v31-src
	$(call run_own_check,four-state-gates,$(V31_FOUR_STATE_RUN))

v31-four-state-skip-reset: v31-src
	$(call run_own_check,four-state-gates-skip-reset,$(V31_FOUR_STATE_SKIP_COMMAND))
