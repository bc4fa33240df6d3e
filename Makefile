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

.PHONY: help ci model-selftest function early signoff signoff-run bench-lanes3

help:
	@echo "make ci          checks run on every landing"
	@echo "make signoff     rebuild every result to GDS, then run sign-off and the project's own checks, for 1.0"
	@echo "                 and for 1.1, the ECO on the 1.0 layout"
	@echo "make eco-signoff apply the 1.1 ECO to the routed 1.0 layout and sign it off"
	@echo "make views       hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC), each read back"
	@echo "make views-check hand-off constraints and timing models against sign-off"
	@echo "make path-report worst paths of each kind, with sign-off's parasitics"
	@echo "make eco         timing ECO round on the routed database"
	@echo "make model       protocol models (outside CI)"
	@echo "make eco-model   the 1.1 scoreboard pipeline model with the bank order rule (outside CI)"
	@echo "make mutant-proofs  proofs of the mutants that no test kills (outside CI)"
	@echo "make bench-lanes3  testbench on the three-lane fallback (outside CI)"

# Checks on every landing
ci: check-tools model-selftest function eco-function place equiv-placed early check-floorplan
	@echo "ci: every step passed"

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
# Each part runs even when an earlier one fails, and any failure fails the target. SIGNOFF_ARGS takes
# --release for the release bars, or --record to renew runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: final
	$(MAKE) --no-print-directory -k signoff-run equiv-final own-checks views views-check path-report eco-signoff

signoff-run:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) | tee build/signoff-run.log

# Testbench on the three-lane fallback, outside CI
bench-lanes3:
	scripts/bench_lanes3.sh "$(SIM_FOUR_STATE)"
