# Release 1.1 as an ECO on the routed 1.0 database

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_CONFIG = signoff/naxos_gemv_eco.toml

# Fixes and test changes, applied in name order to a copy of the 1.0 sources
ECO_RTL_PATCHES ?= $(sort $(wildcard eco/rtl/*.patch))
ECO_TEST_PATCHES ?= $(sort $(wildcard eco/tests/*.patch))

.PHONY: eco-src eco-function

# Copy the sources and apply the patches
# The copy is made anew on every call, and synthesis and the layout stages key on its content.
eco-src:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb model sim $(ECO_SRC)/
	@for patch in $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch -r - < $$patch || exit 1; \
	done

# Specification checks of the patched RTL and testbench
ECO_FUNCTION_CHECKS ?= lock,design,bench

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) --only $(ECO_FUNCTION_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/eco-function
