# Tool invocation for the flow

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)
EQCHECK_EXE ?= $(shell command -v eqcheck)
FLOW_HOME ?= /opt/orfs/flow

# Versions and scripts of the tools, which count among the inputs of synthesis
TOOL_VERSIONS = $(eval TOOL_VERSIONS := $$(shell $(SYNTH_EXE) --version 2>&1; $(PNR_EXE) -version 2>&1))$(TOOL_VERSIONS)
SYNTH_SCRIPT := $(TOOLS_DIR)/synth.tcl

# Synthesize the level: netlist $(1), stages folder $(2), reports folder $(3)
# The constraints source sdc.tcl of the sign-off command in /opt/signoff.
define synthesize
	mkdir -p $(dir $(1)) $(3)
	SYNTH_NETLIST=$(1) SYNTH_STAGES=$(2) SYNTH_REPORTS=$(3) \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) 2>&1 | tee $(3)/synth.log
endef

# Run the ORFS make flow on the level with laypnr
# Synthesis is done above, so its netlist and constraints count as up to date.
# A level's CTS_SKEW_LIMIT (ns) bounds the tree's skew, which makes the
# tree builder balance the tree instead of spending skew on data paths.
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LEVEL_CONFIG) WORK_HOME=$(LEVEL_BUILD) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) \
	$(if $(CTS_SKEW_LIMIT),CTS_ARGS='-max_skew $(CTS_SKEW_LIMIT)') \
	-o $(LEVEL_RESULTS)/1_2_yosys.v -o $(LEVEL_RESULTS)/1_2_yosys.sdc

# Run one layout session on a script, with the level's settings in the environment
pnr_session = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# Prove netlist $(1) equal to the level's RTL, in folder $(2)
# Runs in the folder's real path with the inputs one folder below, as eqcheck
# refuses links and inputs in its working folder. Only exit 0 passes.
define prove_equal
	SYNTH_EXE=$(SYNTH_EXE) EQCHECK_EXE=$(EQCHECK_EXE) \
	  $(TOOLS_DIR)/eqcheck/run.sh $(1) $(2) $(LEVEL_RESULTS)/synth_stages
endef
