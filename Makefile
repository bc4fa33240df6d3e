# Naxos-GEMV build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

CONFIG := signoff/naxos_gemv.toml
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include model/murphi/model.mk
include scripts/own_checks.mk
include scripts/reports.mk
include scripts/proofs.mk
include eco/eco.mk
include eco/model.mk
include flow/v2/v2.mk
include flow/v3/v3.mk
include power/power.mk
include flow/v31/v31.mk

.PHONY: help ci model-selftest function early signoff signoff-run bench-lanes3

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     rebuild every result to GDS, then run sign-off and the project's own checks, for 1.0,"
	@echo "                 for 1.1, the ECO on the 1.0 layout, for 2.0, the 1.1 RTL in the compact outline,"
	@echo "                 for 3.0, 2.0 at 1.2 GHz, and for 3.1, 3.0 with gated SRAM clocks"
	@echo "make eco-signoff apply the 1.1 ECO to the routed 1.0 layout and sign it off"
	@echo "make v2-signoff  lay out 2.0 and sign it off (v2-place, v2-trial-report and the other v2- stages step by step)"
	@echo "make v3-signoff  lay out 3.0, 2.0 at 1.2 GHz, and sign it off (v3- stages as for 2.0)"
	@echo "make v31-signoff lay out 3.1, 3.0 with gated SRAM clocks, and sign it off (v31- stages as for 3.0)"
	@echo "make views       hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), each read back"
	@echo "make views-check hand-off constraints and timing models against sign-off"
	@echo "make path-report worst paths of each kind, with sign-off's parasitics"
	@echo "make eco         timing ECO round on the routed database"
	@echo "make model       protocol models (outside CI)"
	@echo "make eco-model   the 1.1 scoreboard pipeline model with the bank order rule (outside CI)"
	@echo "make mutant-proofs  proofs of the mutants that no test kills (outside CI)"
	@echo "make bench-lanes3  testbench on the three-lane fallback (outside CI)"

# Checks on every landing
# The 1.0 function checks, the bench of the patched sources at 1 ns (which 1.1, 2.0 and 3.0 share), the bench of
# the 3.1 sources at 833 ps and a chain of the rest run side by side, once both sets of patched sources are
# written. The chain synthesizes 1.0, the patched sources, 3.0 and 3.1 and checks the constraints of 1.0, 1.1,
# 2.0 and 3.0 early on their netlists, then places 3.1 and checks its placement. It runs one step at a time,
# because the flow's own make would otherwise start the placement steps in parallel. Its tools take four
# threads, so the four parts hold twelve cores. The bench's C++ build runs as many compiles as the signoff jobs
# allow, so fewer jobs lengthen it.
CI_FUNCTION_JOBS ?= 4
CI_BENCH_JOBS ?= 2
CI_CHAIN_JOBS ?= 4

CI_CHAIN = check-tools model-selftest synth ci-early-1v0 eco-synth ci-early-1v1 ci-early-2v0 \
	v3-synth ci-early-3v0 v31-synth v31-place v31-equiv-placed v31-check-floorplan v31-early

.PHONY: ci-function ci-bench ci-bench-3v1 ci-chain ci-early-1v0 ci-early-1v1 ci-early-2v0 ci-early-3v0

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory v31-src; \
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target ci-function ci-bench ci-bench-3v1 ci-chain \
	  -o eco-src -o v31-src; \
	echo "ci: every step passed in $$(( $$(date +%s) - start )) s"

ci-function: SIGNOFF_JOBS = $(CI_FUNCTION_JOBS)
ci-function: function

ci-bench: SIGNOFF_JOBS = $(CI_BENCH_JOBS)
ci-bench: eco-function

ci-bench-3v1:
	$(MAKE) --no-print-directory v31-function -o eco-src -o v31-src V31_FUNCTION_CHECKS=lock,design,bench \
	  SIGNOFF_JOBS=$(CI_BENCH_JOBS)

ci-chain:
	$(MAKE) --no-print-directory -j1 -k $(CI_CHAIN) -o eco-src -o v31-src V3_SOURCES= V31_SOURCES= \
	  SIGNOFF_JOBS=$(CI_CHAIN_JOBS)

# Constraints of the levels that CI does not place, on their synthesized netlists
ci-early-1v0: synth
	$(SIGNOFF) run $(CONFIG) --early $(SYNTH_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/ci-early-1v0

ci-early-1v1: eco-synth
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYNTH_DIR)/naxos_gemv.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-early-1v1

ci-early-2v0: eco-synth
	$(SIGNOFF) run $(V2_CONFIG) --early $(ECO_SYNTH_DIR)/naxos_gemv.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-early-2v0

ci-early-3v0: v3-synth
	$(SIGNOFF) run $(V3_CONFIG) --early $(V3_SYNTH_DIR)/naxos_gemv.v -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-early-3v0

# Reference model against its hand-derived cases
model-selftest:
	@mkdir -p build/model-selftest
	$(SIM_FOUR_STATE) model/naxos_ref_pkg.sv tests/model_selftest.sv --top model_selftest --seed 1 \
	  | tee build/model-selftest/run.log

# Specification checks of the RTL and its testbench
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

function:
	$(SIGNOFF) run $(CONFIG) --only $(FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/function

# Constraints and taps on the placed design
early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# Full sign-off from a clean checkout
# The layouts of 1.0, 1.1, 2.0, 3.0 and 3.1 are built one after another, because 1.1, 2.0, 3.0 and 3.1 share the
# patched sources, and 1.1 and 2.0 their synthesis. The 3.0 and 3.1 footprint checks read the 2.0 views, so the
# 2.0 views are written before the sign-off runs. The sign-off runs and their own checks then go side by side,
# each with a share of the cores. Each part runs even when an earlier one fails, and any failure fails the
# target. SIGNOFF_ARGS takes --release for the release bars, or --record to renew runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LEVELS ?= signoff-1v0 eco-signoff v2-signoff v3-signoff v31-signoff
SIGNOFF_LEVEL_JOBS ?= 3

signoff: final
	@failed=0; \
	$(MAKE) --no-print-directory eco-layout || failed=1; \
	$(MAKE) --no-print-directory v2-final || failed=1; \
	$(MAKE) --no-print-directory v3-final V3_SOURCES= || failed=1; \
	$(MAKE) --no-print-directory v31-src v31-ref-src || failed=1; \
	$(MAKE) --no-print-directory v31-final V31_SOURCES= || failed=1; \
	$(MAKE) --no-print-directory cell-models SYNTH_DIR=$(ECO_SYNTH_DIR) || failed=1; \
	$(MAKE) --no-print-directory cell-models SYNTH_DIR=$(V3_SYNTH_DIR) || failed=1; \
	$(MAKE) --no-print-directory cell-models SYNTH_DIR=$(V31_SYNTH_DIR) || failed=1; \
	$(MAKE) --no-print-directory v2-views V2_SOURCES= || failed=1; \
	$(MAKE) --no-print-directory -k -j $(words $(SIGNOFF_LEVELS)) --output-sync=line $(SIGNOFF_LEVELS) \
	  V2_SOURCES= V3_SOURCES= V31_SOURCES= V31_REF_SOURCES= SIGNOFF_JOBS=$(SIGNOFF_LEVEL_JOBS) || failed=1; \
	test $$failed -eq 0

# Sign-off of 1.0 and its own checks, one after another
.PHONY: signoff-1v0

signoff-1v0:
	$(MAKE) --no-print-directory -j1 -k signoff-run equiv-final own-checks views views-check path-report

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff-run.log

# Testbench on the three-lane fallback, outside CI
bench-lanes3:
	scripts/bench_lanes3.sh "$(SIM_FOUR_STATE)"
