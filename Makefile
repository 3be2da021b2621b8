# Snowpack-TRG build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVEL ?= trg_channel
export NUM_CORES ?= 4
override BUILD := $(abspath $(or $(BUILD),$(CURDIR)/build))
export BUILD
LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
STEPS := synth floorplan place cts grt route final abstract checks timing netlist equivalence def floorplan-check picture

include tools/flow.mk
include flow/check/final_checks.mk

# Level settings
LEVEL_CONFIG := $(CURDIR)/flow/$(LEVEL)/config.mk
ifneq ($(wildcard $(LEVEL_CONFIG)),)
include $(LEVEL_CONFIG)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk
endif
LEVEL_BUILD := $(BUILD)/$(LEVEL)
LEVEL_RESULTS := $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LEVEL_REPORTS := $(LEVEL_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base

.PHONY: help
help:
	@echo "Levels: $(LEVELS)"
	@echo "Steps:  $(STEPS)"
	@echo "Run a step as 'make STEP-LEVEL' (make place-trg_channel), or 'make STEP LEVEL=...'."
	@echo "Also:   make ci-flow, make test"

# Run a step of a named level
define level_step
.PHONY: $(1)-%
$(1)-%:
	$$(MAKE) --no-print-directory LEVEL=$$* $(1)
endef
$(foreach step,$(STEPS),$(eval $(call level_step,$(step))))

# Synthesis
SYNTH_NETLIST := $(LEVEL_RESULTS)/1_2_yosys.v
$(SYNTH_NETLIST): $(VERILOG_FILES) $(SDC_FILE) $(LEVEL_CONFIG) tools/synth.tcl
	@test -n "$(VERILOG_FILES)" || { echo "synth: no RTL for $(LEVEL)"; exit 1; }
	rm -rf $(LEVEL_RESULTS)/synth_stages
	$(call synthesize,$@,$(LEVEL_RESULTS)/synth_stages,$(LEVEL_REPORTS))
	cp $(SDC_FILE) $(LEVEL_RESULTS)/1_2_yosys.sdc
	mkdir -p $(LEVEL_BUILD)/synth
	cp $@ $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v

$(LEVEL_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	$(layout) do-1_synth

.PHONY: synth floorplan place cts grt route final
synth: $(LEVEL_RESULTS)/1_synth.odb

floorplan place cts grt route: synth
	$(layout) $@

# Final layout, its GDS with pins drawn, and its netlist
FINAL_DIR := $(LEVEL_BUILD)/final
PYTHON ?= $(or $(PYTHON_EXE),python3)

final: synth
	$(layout) finish
	mkdir -p $(FINAL_DIR)
	cp $(LEVEL_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_NAME).def
	$(PYTHON) $(FLOW_COMMON)/gds_pins.py $(LEVEL_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	NETLIST_DB=$(LEVEL_RESULTS)/6_final.odb NETLIST_FILE=$(FINAL_DIR)/$(DESIGN_NAME).v \
	  $(pnr_session) $(FLOW_COMMON)/netlist.tcl

$(LEVEL_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) final

# Picture of the final layout
# The full-colour image is reduced to 32 colours, which keeps it under 300 kB.
PICTURE ?= $(FINAL_DIR)/$(DESIGN_NAME).png
PICTURE_WIDTH ?= 1000

.PHONY: picture
picture:
	@test -f $(FINAL_DIR)/$(DESIGN_NAME).def || { echo "picture: no final layout of $(LEVEL)"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/$(DESIGN_NAME).def PICTURE_FILE=$(FINAL_DIR)/picture_full.png \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -exit -no_init -no_splash $(FLOW_COMMON)/picture.tcl
	magick $(FINAL_DIR)/picture_full.png -colors 32 PNG8:$(PICTURE)
	@echo "picture: $(PICTURE), $$(stat -c %s $(PICTURE)) bytes"

# Abstract of the final level, or of an earlier stage, one session a corner
# Views of an earlier stage go to a folder of their own, so that the top
# never reads them by mistake.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_CORNERS ?= slow typical fast
TYPICAL_LIB_FILES ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
ABSTRACT_DIR := $(LEVEL_BUILD)/abstract$(if $(filter-out 6_final,$(ABSTRACT_SOURCE)),_$(ABSTRACT_SOURCE))

.PHONY: abstract
abstract: $(LEVEL_RESULTS)/$(ABSTRACT_SOURCE).odb
	mkdir -p $(ABSTRACT_DIR)
	grep -v set_driving_cell $(LEVEL_SDC) > $(ABSTRACT_DIR)/$(DESIGN_NAME).sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  libs=$$(case $$corner in slow) echo "$(SLOW_LIB_FILES)";; fast) echo "$(FAST_LIB_FILES)";; *) echo "$(TYPICAL_LIB_FILES)";; esac); \
	  lef=$$([ $$corner = slow ] && echo $(ABSTRACT_DIR)/$(DESIGN_NAME).lef); \
	  ABSTRACT_CORNER=$$corner ABSTRACT_LIB_FILES="$$libs" ABSTRACT_DB=$< ABSTRACT_LEF="$$lef" \
	  ABSTRACT_SDC=$(ABSTRACT_DIR)/$(DESIGN_NAME).sdc ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    $(pnr_session) $(FLOW_COMMON)/abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/$$corner.log || exit 1; \
	done
	ls -l $(ABSTRACT_DIR)

$(LEVEL_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory LEVEL=$(LEVEL) place

# Checks of the placed level in every mode
CHECK_DB ?= $(LEVEL_RESULTS)/3_place.odb

.PHONY: checks
checks:
	@test -f $(CHECK_DB) || { echo "checks: no $(CHECK_DB)"; exit 1; }
	mkdir -p $(LEVEL_REPORTS)
	for mode in $(SDC_MODES); do \
	  sdc=$(dir $(LEVEL_CONFIG))$$mode.sdc; test -f $$sdc || sdc=$(LEVEL_SDC); \
	  SDC_MODE=$$mode LEVEL_SDC=$$sdc CHECK_DB=$(CHECK_DB) $(pnr_session) $(FLOW_COMMON)/checks.tcl \
	    2>&1 | tee $(LEVEL_REPORTS)/checks_$$mode.log || exit 1; \
	done

# Timing of a stage in every mode
TIMING_STAGE ?= 3_place

.PHONY: timing
timing:
	@test -f $(LEVEL_RESULTS)/$(TIMING_STAGE).odb || { echo "timing: no $(TIMING_STAGE).odb"; exit 1; }
	mkdir -p $(LEVEL_REPORTS)
	for mode in $(SDC_MODES); do \
	  SDC_MODE=$$mode TIMING_DB=$(LEVEL_RESULTS)/$(TIMING_STAGE).odb $(pnr_session) $(FLOW_COMMON)/timing.tcl \
	    2>&1 | tee $(LEVEL_REPORTS)/timing_$(TIMING_STAGE)_$$mode.log || exit 1; \
	done

# Netlist of the last stage, and its equivalence to the RTL
NETLIST_DB ?= $(firstword $(shell ls -t $(wildcard $(LEVEL_RESULTS)/[2-6]_*.odb) /dev/null | grep -v -- -failed))
NETLIST := $(LEVEL_BUILD)/netlist/$(DESIGN_NAME).v

.PHONY: netlist equivalence
netlist:
	@test -f "$(NETLIST_DB)" || { echo "netlist: no layout of $(LEVEL) yet"; exit 1; }
	@test "$(NETLIST_DB)" -nt $(SYNTH_NETLIST) || { echo "netlist: $(NETLIST_DB) is older than synthesis"; exit 1; }
	mkdir -p $(dir $(NETLIST))
	NETLIST_DB=$(NETLIST_DB) NETLIST_FILE=$(NETLIST) $(pnr_session) $(FLOW_COMMON)/netlist.tcl

equivalence: netlist
	@stale=$$(find $(VERILOG_FILES) -newer $(SYNTH_NETLIST) | head -1); \
	  test -z "$$stale" || { echo "equivalence: $$stale is newer than the netlist; run the flow first"; exit 1; }
	$(call prove_equal,$(NETLIST),$(LEVEL_BUILD)/equivalence)

# DEF of a stage, for checks that read DEF
DEF_STAGE ?= 3_place
STAGE_DEF := $(LEVEL_BUILD)/def/$(DESIGN_NAME)_$(DEF_STAGE).def

.PHONY: def
def:
	@test -f $(LEVEL_RESULTS)/$(DEF_STAGE).odb || { echo "def: no $(DEF_STAGE).odb"; exit 1; }
	mkdir -p $(dir $(STAGE_DEF))
	DEF_DB=$(LEVEL_RESULTS)/$(DEF_STAGE).odb DEF_FILE=$(STAGE_DEF) $(pnr_session) $(FLOW_COMMON)/write_def.tcl

# Floorplan and scan targets of a placed level, and the check's own fault
.PHONY: floorplan-check
floorplan-check: def
	python3 flow/check/floorplan_check.py $(LEVEL) $(STAGE_DEF)
	python3 flow/check/floorplan_check.py $(LEVEL) $(STAGE_DEF) --fault pin_edge

# Continuous integration of the flow
.PHONY: ci-flow test
ci-flow:
	$(MAKE) --no-print-directory LEVEL=trg_channel place
	$(MAKE) --no-print-directory LEVEL=trg_channel checks

test:
	tests/ci.sh

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# Scan shift of the routed netlists, and the four-state reset check of the RTL
.PHONY: scan-shift four-state
scan-shift:
	tests/scan_shift.sh

four-state:
	tools/four_state.sh
