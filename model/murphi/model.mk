# Protocol model checks

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300

RUMUR_FLAGS := --deadlock-detection stuck
MODEL_CFLAGS := -O2 -mcx16

# Check one model variant.
# $(1) run name, $(2) model file, $(3) switches set true, $(4) pass or the
# error text that the run must report, $(5) thread count if not MODEL_THREADS.
define model_check
	@echo "model $(1): generating from $(2).m $(if $(3),with $(3))"
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	@for switch in $(3); do \
	  sed -i "s/^  $$switch: false;/  $$switch: true;/" $(MODEL_BUILD)/$(1).m; \
	  grep -q "^  $$switch: true;" $(MODEL_BUILD)/$(1).m \
	    || { echo "model $(1): FAIL, switch $$switch not found"; exit 1; }; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) --threads $(or $(5),$(MODEL_THREADS)) --quiet --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@echo "model $(1): checking"
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log); \
	echo "model $(1): $${states:-no} states in $${seconds} s"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time limit of $(MODEL_TIME_LIMIT) s reached"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS"; \
	  else \
	    grep -E "error trace for|violated|Assertion failed|deadlock|not hit" $(MODEL_BUILD)/$(1).log | head -3 || true; \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if grep -q "error(s) found" $(MODEL_BUILD)/$(1).log && grep -q "$(4)" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): PASS, failed as expected with \"$(4)\""; \
	  else \
	    echo "model $(1): FAIL, expected the error \"$(4)\""; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-tile model-scoreboard model-install

# Install the model checker from Debian's packages when it is missing
model-install:
	@command -v $(RUMUR) > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) is missing and could not be installed"; exit 1; }

model: model-tile model-scoreboard
	@echo "model: all checks passed"

model-tile: model-install
	$(call model_check,tile_protocol,tile_protocol,,pass)
	$(call model_check,tile_protocol_errors,tile_protocol,ERRORS,pass)
	$(call model_check,tile_protocol_weak_contract,tile_protocol,WEAK_CONTRACT,deadlock)
	$(call model_check,tile_protocol_full_latch,tile_protocol,ERRORS FULL_LATCH,deadlock)

# Run the broken variants on one thread. The search is then breadth first and
# always stops at the same shortest counterexample.
model-scoreboard: model-install
	$(call model_check,scoreboard_pipe,scoreboard_pipe,,pass)
	$(call model_check,scoreboard_pipe_head_copy,scoreboard_pipe,HEAD_COPY,admission into a slot owned by another group,1)
	$(call model_check,scoreboard_pipe_keep_pair,scoreboard_pipe,KEEP_PAIR,second decision on one tile,1)
	$(call model_check,scoreboard_pipe_late_admit,scoreboard_pipe,LATE_ADMIT,second admission of one slice,1)
	$(call model_check,scoreboard_pipe_short_fill,scoreboard_pipe,SHORT_FILL,repeat drop of a tile that was never started,1)
