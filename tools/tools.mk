# Tool commands for synthesis, equivalence, simulation and layout

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
LAYPNR ?= laypnr

# Place and route run on laypnr, which takes OpenROAD's command line. Pass
# OPENROAD_EXE=$(OPENROAD_EXE) to the flow's make.
OPENROAD_EXE ?= $(shell command -v $(LAYPNR))

# laypnr's tree builder trades skew for slack unless it is bounded.
export CTS_SKEW_ARGS ?= -max_skew 40

# Four-state simulation. Append the sources, --top and --seed.
SIM_FOUR_STATE = $(POPPY) sim --threads 4

# Port trace of two RTL copies under one bench. Append the sources, --top and --seed.
# It runs in four states, because a two-state build starts each copy from its own random values and the two
# differ before reset.
SIM_PORT_TRACE = $(SIM_FOUR_STATE)

# Gate-level simulation adds the cell models and drops the timing checks.
SIM_GATES = $(SIM_FOUR_STATE) -nospecify $(CELL_MODELS)

# Scan shift simulation of the stitched netlist. Append the SRAM and clock gate
# models, the netlist and the bench.
SIM_SCAN_SHIFT = $(SIM_GATES) --top scan_shift_tb --seed 1

# Leave LANES empty to build the RTL's default, which the bench and sign-off use.
LANES ?=
RTL_FILES ?= $(wildcard rtl/*.sv)
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/naxos_gemv_func.sdc
SYNTH_NETLIST = $(SYNTH_DIR)/naxos_gemv.v
PLACED_NETLIST ?= build/flow/naxos_gemv_placed.v
CELL_MODELS = $(SYNTH_DIR)/cell_models.v

# Packages go first, because all files are read as one compilation unit.
SYNTH_RTL = $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS = $(foreach vt,LVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS = $(addprefix $(ASAP7_LIB_DIR)/,fakeram7_64x256.lib fakeram7_64x21.lib fakeram_256x128.lib)

.PHONY: synth equiv-synth equiv-placed equiv-final cell-models check-tools

# Synthesis
# The netlist is remade when the content of its inputs changes, and the key is
# taken before the run, so an edit during a run remakes it next time.
SYNTH_INPUTS = tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)

synth:
	@mkdir -p $(SYNTH_DIR)
	@key=$$( { cat $(SYNTH_INPUTS); echo "LANES=$(LANES)"; } | sha256sum | cut -d ' ' -f 1); \
	if [ -f $(SYNTH_NETLIST) ] && [ "$$key" = "$$(cat $(SYNTH_DIR)/key 2>/dev/null)" ]; then \
	  echo "synth: netlist is up to date"; \
	else \
	  rm -rf $(SYNTH_NETLIST) $(SYNTH_DIR)/key $(SYNTH_DIR)/stages; \
	  printf '%s\n' $(abspath $(SYNTH_RTL)) > $(SYNTH_DIR)/rtl.f; \
	  $(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_DIR)/rtl.f $(SYNTH_SDC) $(LANES) 2>&1 | tee $(SYNTH_DIR)/synth.log; \
	  test -s $(SYNTH_NETLIST); \
	  cp $(SYNTH_SDC) $(SYNTH_DIR)/naxos_gemv.sdc; \
	  echo $$key > $(SYNTH_DIR)/key; \
	fi

$(SYNTH_NETLIST): synth

# Equivalence of a netlist with the RTL, with scan held off. Only exit 0 passes.
# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
define run_eqcheck
	rm -rf $(1)
	mkdir -p $(1)/in
	@echo "eqcheck: writing the reference of the RTL"
	@$(GATESYN) ref --top naxos_gemv $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) $(if $(LANES),-G LANES=$(LANES)) \
	    --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL)
	@tclsh tools/eqcheck_job.tcl $(1) $(2) $(SYNTH_DIR)/stages $(CELL_LIBS) $(MACRO_LIBS)
	@echo "eqcheck: proving $(2) equal to the RTL"
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml
endef

equiv-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(SYNTH_DIR)/eqcheck-synth,$(SYNTH_NETLIST))

# Each level that shares a synthesized netlist gives its own folders.
EQUIV_PLACED_DIR ?= $(SYNTH_DIR)/eqcheck-placed
EQUIV_FINAL_DIR ?= $(SYNTH_DIR)/eqcheck-final

equiv-placed: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(call run_eqcheck,$(EQUIV_PLACED_DIR),$(PLACED_NETLIST))

equiv-final: $(SYNTH_NETLIST)
	$(call run_eqcheck,$(EQUIV_FINAL_DIR),$(FINAL_DIR)/naxos_gemv.v)

# Cell models without delays for gate-level simulation
cell-models: $(CELL_MODELS)

$(CELL_MODELS):
	@mkdir -p $(SYNTH_DIR)
	$(GATESYN) models $(addprefix --lib ,$(CELL_LIBS)) -o $@

# Check that the tools are installed
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is missing"; exit 1; }; \
	  echo "tools: found $$tool"; \
	done

# The surviving mutants on the whole top with the equivalence checker, then the
# proofs of scripts/proofs.mk
MUTANT_CHECKER_BUDGET ?= 600

.PHONY: mutant-proofs-checker

mutant-proofs-checker:
	EQCHECK="$(EQCHECK)" GATESYN="$(GATESYN)" LIBRARIES="$(CELL_LIBS) $(MACRO_LIBS)" \
	MUTANT_CHECKER_BUDGET=$(MUTANT_CHECKER_BUDGET) MUTANT_CHECKER=tools/mutant_checker.sh \
	MUTANT_PROOF_DIR=$(MUTANT_PROOF_DIR) MUTANT_PROOF_BUDGET=$(MUTANT_PROOF_BUDGET) scripts/mutant_proofs.sh

# Equivalence of the 3.1 RTL with the same RTL without the SRAM clock gates
# The whole top is tried with the macros as boxes, where their clock pins differ, and with the macros built from
# their simulation models. Each SRAM wrapper is then proved on its own with its model and the clock gate taken as
# an enable, and the target passes on either proof.
V31_EQUIV_RTL_DIR ?= build/v31/equiv-rtl
EQUIV_RTL_BUDGET ?= 1500

.PHONY: v31-equiv-rtl

v31-equiv-rtl:
	$(MAKE) --no-print-directory v31-synth $(V31_REF_SOURCES) V31_SOURCES=$(V31_SOURCES)
	GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	EQUIV_RTL_BUDGET=$(EQUIV_RTL_BUDGET) tools/equiv_rtl.sh $(V31_EQUIV_RTL_DIR) $(V31_REF_SRC) $(V31_SRC) \
	  $(V31_SYNTH_DIR)/naxos_gemv.v $(V31_SYNTH_DIR)/stages
