# Scoreboard pipeline model of release 1.1

ECO_MODEL_BUILD ?= build/eco/model
ECO_MODEL_SRC = $(ECO_MODEL_BUILD)/src
ECO_MODEL_PATCHES ?= $(sort $(wildcard eco/model/*.patch))

.PHONY: eco-model

# The checks read the patched copy and write their products next to it
eco-model: MODEL_SOURCE = $(ECO_MODEL_SRC)/model/murphi
eco-model: MODEL_BUILD = $(ECO_MODEL_BUILD)

# Copy the model, apply the patches, then check the hold and the 1.0 order
eco-model: model-install
	@rm -rf $(ECO_MODEL_SRC)
	@mkdir -p $(ECO_MODEL_SRC)/model
	@cp -r model/murphi $(ECO_MODEL_SRC)/model/
	@for patch in $(ECO_MODEL_PATCHES); do \
	  echo "eco-model: applying $$patch"; \
	  patch -d $(ECO_MODEL_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done
	$(call model_check,scoreboard_order,scoreboard_pipe,HOLD_YOUNGER,pass)
	$(call model_check,scoreboard_order_1_0,scoreboard_pipe,,younger bank started while the older bank is inside the window,1)
	@echo "eco-model: all checks passed"
