# Snowpack-TRG build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

LEVEL ?= trg_channel
export NUM_CORES ?= 4
override BUILD := $(abspath $(or $(BUILD),$(CURDIR)/build))
export BUILD
LEVELS := $(patsubst flow/%/config.mk,%,$(wildcard flow/*/config.mk))
STEPS := synth floorplan place cts grt route final abstract checks timing path-classes netlist equivalence def floorplan-check picture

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
	@echo "Also:   make signoff, make handoff, make ci-flow, make test, make spare-check"
	@echo "ECOs:   make eco-rtl, eco-synth and eco LEVEL=... ECO=NAME (eco/README.rst)"

# Run a step of a named level
define level_step
.PHONY: $(1)-%
$(1)-%:
	$$(MAKE) --no-print-directory LEVEL=$$* $(1)
endef
$(foreach step,$(STEPS),$(eval $(call level_step,$(step))))

# Stage stamps
# A stage's stamp holds the hash of its inputs: its settings and the files they
# name, its scripts, and the hash of the stage before it. The stage reruns when
# that hash changes, and first removes its own results and those of later stages.
STAGES := synth floorplan place cts grt route final abstract
STAMP_DIR := $(LEVEL_BUILD)/stamps
FLOW_SCRIPTS = $(wildcard $(FLOW_HOME)/Makefile $(FLOW_HOME)/scripts/*.* $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/*.tcl)
CONFIG_SETTINGS = $(shell sed -n 's/^export  *\([A-Za-z0-9_]*\).*/\1/p' $(LEVEL_CONFIG))

# Stages of the settings that the stock flow's variables.yaml does not list
# Any other unlisted setting counts for synthesis, so that a change to it
# reruns the whole level.
SETTING_STAGES := SCAN_ENABLE:floorplan SCAN_PREFIX:floorplan LEVEL_SDC:floorplan \
  MIN_CLK_ROUTING_LAYER:floorplan SCAN_CHAINS:place SCAN_FIRST_CHAIN:place SCAN_IN:place \
  SCAN_OUT:place SCAN_BUFFER:place SCAN_BLOCK_TABLE:place SCAN_TABLE:place SCAN_ENABLE_FANOUT:place TIE_PADDING_CELLS:place \
  SPARE_SCRIPT:grt SPARE_RADIUS:grt SPARE_SHARE:grt SPARE_CHANNEL_MASTERS:grt SPARE_KEEPOUT:grt \
  ANTENNA_RATIO_MARGIN:grt USE_FILL:final SDC_MODES:none EQUIVALENCE_CLOCKS:none \
  EQUIVALENCE_CONSTANTS:none ROUTED_REPAIR_TCL:route CLOCK_SLEW_SHARE:route SIGNAL_SLEW_SHARE:route INPUT_DIODES:grt CAPTURE_HOLD_GUARD:cts CAPTURE_EARLY_LIMIT:cts CTS_SKEW_LIMIT:cts MOUTH_DEPTH:floorplan SCAN_REORDER_WINDOW:cts MOUTH_APRON:floorplan CROSSBAR_REGION:floorplan

# Files and text each stage reads besides its settings
STAGE_FILES_synth = $(SYNTH_SCRIPT) $(FLOW_SCRIPTS)
STAGE_TEXT_synth = $(TOOL_VERSIONS)
STAGE_FILES_final = $(FLOW_COMMON)/gds_pins.py $(FLOW_COMMON)/netlist.tcl
STAGE_FILES_abstract = $(FLOW_COMMON)/abstract.tcl $(TYPICAL_LIB_FILES)
STAGE_TEXT_abstract = corners $(ABSTRACT_CORNERS)

# Results of each stage, which are removed before it runs
STAGE_RESULTS_synth = $(LEVEL_RESULTS)/1_* $(LEVEL_RESULTS)/synth_stages $(LEVEL_BUILD)/synth
STAGE_RESULTS_floorplan = $(LEVEL_RESULTS)/2_*
STAGE_RESULTS_place = $(LEVEL_RESULTS)/3_*
STAGE_RESULTS_cts = $(LEVEL_RESULTS)/4_*
STAGE_RESULTS_grt = $(LEVEL_RESULTS)/5_1_* $(LEVEL_RESULTS)/route.guide
STAGE_RESULTS_route = $(LEVEL_RESULTS)/5_2_* $(LEVEL_RESULTS)/5_3_* $(LEVEL_RESULTS)/5_route.*
STAGE_RESULTS_final = $(LEVEL_RESULTS)/6_* $(FINAL_DIR)
STAGE_RESULTS_abstract = $(LEVEL_BUILD)/abstract*

# The result that shows each stage has run
STAGE_DONE_synth = $(LEVEL_RESULTS)/1_synth.odb
STAGE_DONE_floorplan = $(LEVEL_RESULTS)/2_floorplan.odb
STAGE_DONE_place = $(LEVEL_RESULTS)/3_place.odb
STAGE_DONE_cts = $(LEVEL_RESULTS)/4_cts.odb
STAGE_DONE_grt = $(LEVEL_RESULTS)/5_1_grt.odb
STAGE_DONE_route = $(LEVEL_RESULTS)/5_route.odb
STAGE_DONE_final = $(FINAL_DIR)/$(DESIGN_NAME).gds
STAGE_DONE_abstract = $(LEVEL_BUILD)/abstract/$(DESIGN_NAME).lef

# Stage $(1) and the stages after it in list $(2)
stages_from = $(if $(filter $(1),$(firstword $(2))),$(2),$(if $(2),$(call stages_from,$(1),$(wordlist 2,99,$(2)))))
stage_before = $(lastword $(filter-out $(call stages_from,$(1),$(STAGES)),$(STAGES)))
quote = '$(subst ','\'',$(1))'

# Hash of stage $(1), computed once a make run
stage_hash_command = $(PYTHON3) $(FLOW_COMMON)/stage_hash.py --stage $(1) \
  --previous '$(if $(call stage_before,$(1)),$(call stage_hash,$(call stage_before,$(1))))' \
  --variables $(FLOW_HOME)/scripts/variables.yaml --own '$(SETTING_STAGES)' \
  --root $(CURDIR) --build $(BUILD) --env PLATFORM_DIR=$(PLATFORM_DIR) \
  $(foreach file,$(STAGE_FILES_$(1)),--file $(file)) --text $(call quote,$(STAGE_TEXT_$(1))) \
  $(foreach name,$(CONFIG_SETTINGS),$(call quote,$(name)=$($(name))))
stage_hash = $(or $(STAGE_HASH_$(1)),$(eval STAGE_HASH_$(1) := $$(shell $$(call stage_hash_command,$(1))))$(if \
  $(STAGE_HASH_$(1)),$(STAGE_HASH_$(1)),$(error $(1): can't hash the inputs of $(LEVEL))))
stage_stamp = $(if $(wildcard $(STAMP_DIR)/$(1).hash),$(file < $(STAMP_DIR)/$(1).hash))
stage_current = $(and $(wildcard $(STAGE_DONE_$(1))),$(filter $(call stage_hash,$(1)),$(call stage_stamp,$(1))))
stage_due = $(if $(call stage_current,$(1)),,FORCE)
stage_reason = $(if $(filter $(call stage_before,$(1)),$(STAGES_RUN)),the stage before it ran,$(if $(call stage_stamp,$(1)),$(if $(filter $(call stage_hash,$(1)),$(call stage_stamp,$(1))),$(if \
  $(wildcard $(STAGE_DONE_$(1))),the stage before it ran,its result is missing),its inputs changed),it has no stamp))

# Start stage $(1): say why, and remove its results and those of later stages
define stage_start
	$(eval STAGES_RUN += $(1))
	@echo "$(1): $(LEVEL): $(call stage_reason,$(1)); running from $(1)"
	@rm -rf $(foreach stage,$(call stages_from,$(1),$(STAGES)),$(STAGE_RESULTS_$(stage)) $(STAMP_DIR)/$(stage).hash)
endef

# Finish stage $(1): write its stamp
define stage_finish
	@mkdir -p $(STAMP_DIR)
	@echo $(call stage_hash,$(1)) > $(STAMP_DIR)/$(1).hash
	@echo "$(1): $(LEVEL): stamp $(call stage_hash,$(1))"
endef

.PHONY: FORCE inputs
FORCE:

# Print the inputs of a stage, with their hashes
inputs:
	@$(call stage_hash_command,$(or $(STAGE),synth)) --explain

.SECONDEXPANSION:

# Synthesis
SYNTH_NETLIST := $(LEVEL_RESULTS)/1_2_yosys.v

$(STAMP_DIR)/synth.hash: $$(call stage_due,synth)
	$(call stage_start,synth)
	@test -n "$(VERILOG_FILES)" || { echo "synth: no RTL for $(LEVEL)"; exit 1; }
	$(call synthesize,$(SYNTH_NETLIST),$(LEVEL_RESULTS)/synth_stages,$(LEVEL_REPORTS))
	cp $(SDC_FILE) $(LEVEL_RESULTS)/1_2_yosys.sdc
	mkdir -p $(LEVEL_BUILD)/synth
	cp $(SYNTH_NETLIST) $(LEVEL_BUILD)/synth/$(DESIGN_NAME).v
	$(layout) do-1_synth
	$(call stage_finish,synth)

# Floorplan to global route
# The stock flow's do- targets run a stage without looking at dates, which
# leaves the choice to the stamps.
$(STAMP_DIR)/floorplan.hash: $(STAMP_DIR)/synth.hash $$(call stage_due,floorplan)
	$(call stage_start,floorplan)
	$(layout) do-floorplan
	$(call stage_finish,floorplan)

$(STAMP_DIR)/place.hash: $(STAMP_DIR)/floorplan.hash $$(call stage_due,place)
	$(call stage_start,place)
	$(layout) do-place
	$(call stage_finish,place)

$(STAMP_DIR)/cts.hash: $(STAMP_DIR)/place.hash $$(call stage_due,cts)
	$(call stage_start,cts)
	$(layout) do-cts
	$(call stage_finish,cts)

$(STAMP_DIR)/grt.hash: $(STAMP_DIR)/cts.hash $$(call stage_due,grt)
	$(call stage_start,grt)
	$(layout) do-grt
	$(call stage_finish,grt)

# Detailed route and fill cells
$(STAMP_DIR)/route.hash: $(STAMP_DIR)/grt.hash $$(call stage_due,route)
	$(call stage_start,route)
	$(layout) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call stage_finish,route)

# Final layout, its GDS with pins drawn, and its netlist
FINAL_DIR := $(LEVEL_BUILD)/final
PYTHON ?= $(or $(PYTHON_EXE),python3)
PYTHON3 ?= python3

$(STAMP_DIR)/final.hash: $(STAMP_DIR)/route.hash $$(call stage_due,final)
	$(call stage_start,final)
	$(layout) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(LEVEL_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN_NAME).def
	$(PYTHON) $(FLOW_COMMON)/gds_pins.py $(LEVEL_RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN_NAME).gds
	NETLIST_DB=$(LEVEL_RESULTS)/6_final.odb NETLIST_FILE=$(FINAL_DIR)/$(DESIGN_NAME).v \
	  $(pnr_session) $(FLOW_COMMON)/netlist.tcl
	cp $(LEVEL_RESULTS)/3_scan_chains.csv $(FINAL_DIR)/$(DESIGN_NAME)_scan_chains.csv
	cp $(LEVEL_RESULTS)/5_1_spares.csv $(FINAL_DIR)/$(DESIGN_NAME)_spares.csv
	$(call stage_finish,final)

.PHONY: synth floorplan place cts grt route final
synth floorplan place cts grt route final: $(STAMP_DIR)/$$@.hash
	@echo "$@: $(LEVEL) is current"

# Picture of the final layout
# The full-colour image is reduced to 32 colours, which keeps it under 300 kB.
# Set PICTURE_LAYOUT to draw another DEF of the level, such as an ECO's.
PICTURE ?= $(FINAL_DIR)/$(DESIGN_NAME).png
PICTURE_WIDTH ?= 1000
PICTURE_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def

.PHONY: picture
picture:
	@test -f $(PICTURE_LAYOUT) || { echo "picture: no layout $(PICTURE_LAYOUT)"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_LAYOUT) PICTURE_FILE=$(FINAL_DIR)/picture_full.png \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -exit -no_init -no_splash $(FLOW_COMMON)/picture.tcl
	magick $(FINAL_DIR)/picture_full.png -colors 32 PNG8:$(PICTURE)
	@echo "picture: $(PICTURE), $$(stat -c %s $(PICTURE)) bytes"

# Abstract of the final level, or of an earlier stage, one session a corner
# Views of an earlier stage go to a folder of their own, so that the top
# never reads them by mistake. Only the final level's views have a stamp.
ABSTRACT_SOURCE ?= 6_final
ABSTRACT_CORNERS ?= slow typical fast
TYPICAL_LIB_FILES ?= $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
ABSTRACT_DIR := $(LEVEL_BUILD)/abstract$(if $(filter-out 6_final,$(ABSTRACT_SOURCE)),_$(ABSTRACT_SOURCE))
ABSTRACT_SOURCE_STAGE := $(firstword $(foreach pair,5_1:grt 1_:synth 2_:floorplan 3_:place 4_:cts 5_:route 6_:final,\
  $(if $(filter $(firstword $(subst :, ,$(pair)))%,$(ABSTRACT_SOURCE)),$(lastword $(subst :, ,$(pair))))))

define write_abstract
	mkdir -p $(ABSTRACT_DIR)
	grep -v set_driving_cell $(LEVEL_SDC) > $(ABSTRACT_DIR)/$(DESIGN_NAME).sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  libs=$$(case $$corner in slow) echo "$(SLOW_LIB_FILES)";; fast) echo "$(FAST_LIB_FILES)";; *) echo "$(TYPICAL_LIB_FILES)";; esac); \
	  lef=$$([ $$corner = slow ] && echo $(ABSTRACT_DIR)/$(DESIGN_NAME).lef); \
	  ABSTRACT_CORNER=$$corner ABSTRACT_LIB_FILES="$$libs" ABSTRACT_DB=$(LEVEL_RESULTS)/$(ABSTRACT_SOURCE).odb ABSTRACT_LEF="$$lef" \
	  ABSTRACT_SDC=$(ABSTRACT_DIR)/$(DESIGN_NAME).sdc ABSTRACT_DIR=$(ABSTRACT_DIR) \
	    $(pnr_session) $(FLOW_COMMON)/abstract.tcl 2>&1 | tee $(ABSTRACT_DIR)/$$corner.log || exit 1; \
	done
	ls -l $(ABSTRACT_DIR)
endef

$(STAMP_DIR)/abstract.hash: $(STAMP_DIR)/final.hash $$(call stage_due,abstract)
	$(call stage_start,abstract)
	$(write_abstract)
	$(call stage_finish,abstract)

.PHONY: abstract early-abstract
ifeq ($(ABSTRACT_SOURCE),6_final)
abstract: $(STAMP_DIR)/abstract.hash
	@echo "abstract: $(LEVEL) is current"
else
abstract: early-abstract
endif

early-abstract: $(ABSTRACT_SOURCE_STAGE)
	@test -f $(LEVEL_RESULTS)/$(ABSTRACT_SOURCE).odb || { echo "abstract: no $(ABSTRACT_SOURCE).odb"; exit 1; }
	$(write_abstract)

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

# Worst setup path of each class of a stage, at ss in func
.PHONY: path-classes
path-classes:
	@test -f $(LEVEL_RESULTS)/$(TIMING_STAGE).odb || { echo "path-classes: no $(TIMING_STAGE).odb"; exit 1; }
	mkdir -p $(LEVEL_REPORTS)
	SDC_MODE=func TIMING_DB=$(LEVEL_RESULTS)/$(TIMING_STAGE).odb LOOP_REGISTERS='$(LOOP_REGISTERS)' \
	  $(pnr_session) $(FLOW_COMMON)/path_classes.tcl \
	  2>&1 | tee $(LEVEL_REPORTS)/path_classes_$(TIMING_STAGE).log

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
	@test -n "$(call stage_current,synth)" || { echo "equivalence: synthesis of $(LEVEL) is not current; run the flow first"; exit 1; }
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
# A released top other than the frozen base is checked in its final DEF,
# with the spares that it uses. Its cells stand where the base placed them.
FLOORPLAN_RELEASE = $(and $(filter snowpack_trg,$(LEVEL)),$(RELEASE_TOP_CHANGED))
FLOORPLAN_DEF = $(if $(FLOORPLAN_RELEASE),$(release_top_dir)/$(DESIGN_NAME).def,$(STAGE_DEF))
floorplan_inputs = $(LEVEL) $(FLOORPLAN_DEF) $(if $(and $(FLOORPLAN_RELEASE),$(RELEASE_TOP_SPARES_USED)),--spares-used $(RELEASE_TOP_SPARES_USED))

.PHONY: floorplan-check
floorplan-check: $(if $(FLOORPLAN_RELEASE),,def)
	python3 flow/check/floorplan_check.py $(floorplan_inputs)
	python3 flow/check/floorplan_check.py $(floorplan_inputs) --fault pin_edge
	python3 flow/check/floorplan_check.py $(floorplan_inputs) --fault scan_break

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

# Scan shift of the routed netlists, and the four-state reset check of the
# RTL and of the final netlists, all of the 80 MHz top
.PHONY: scan-shift four-state
scan-shift:
	tests/scan_shift.sh --top-netlist $(RELEASE_TOP_NETLIST) --top-table $(release_top_dir)/snowpack_trg_scan_chains.csv \
	  $(if $(RELEASE_TOP_SPARES_USED),--top-spares-used $(RELEASE_TOP_SPARES_USED))

four-state:
	tools/four_state.sh --design $(CURDIR)/designs/snowpack_trg.json
	tools/four_state.sh --netlist --top-netlist $(RELEASE_TOP_NETLIST) --partition-netlist $(BUILD)/trg_channel/final/trg_channel.v \
	  --out $(BUILD)/four_state_netlist

# Proof that the sample control never reaches state code 7, which stands in
# for the mutant check's proof of mutant 15, and the proof's own fault
.PHONY: state-proof
state-proof:
	tests/state_proof.sh --rtl $(CURDIR)/rtl --out $(BUILD)/state_proof
	@tests/state_proof.sh --rtl $(CURDIR)/rtl --out $(BUILD)/state_proof_fault --fault \
	  > $(BUILD)/state_proof_fault.log; status=$$?; tail -n 1 $(BUILD)/state_proof_fault.log; \
	  [ $$status -eq 1 ] || { echo "state-proof: FAIL, a mutant that state 2 reaches was not caught (exit $$status)"; exit 1; }; \
	  echo "state-proof: PASS, and the mutant that state 2 reaches was caught"

# Bench copies of both grades
# The locked bench describes the first release. Each grade's bench is a copy
# with a patch: tb_80/bench.patch brings the checks of the current register
# file and record path, and tb_100/bench.patch then changes only the expected
# ID and the module under test. The design descriptions name the copies, and
# the reference model and the test cases come with them.
GRADE_SOURCE_80 := $(BUILD)/grade_src/80
GRADE_SOURCE := $(BUILD)/grade_src/100

.PHONY: grade-src
grade-src:
	rm -rf $(GRADE_SOURCE_80) $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE_80)/tests
	cp -r tb model $(GRADE_SOURCE_80)/
	cp -r tests/cases $(GRADE_SOURCE_80)/tests/
	patch -p1 --batch --forward -d $(GRADE_SOURCE_80) < tb_80/bench.patch
	cp -r $(GRADE_SOURCE_80) $(GRADE_SOURCE)
	patch -p1 --batch --forward -d $(GRADE_SOURCE) < tb_100/bench.patch
	@grep -q "^  snowpack_trg dut" $(GRADE_SOURCE_80)/tb/snowpack_trg_tb.sv || { echo "grade-src: the 80 MHz bench does not test snowpack_trg"; exit 1; }
	@grep -q "^  snowpack_trg_100 dut" $(GRADE_SOURCE)/tb/snowpack_trg_tb.sv || { echo "grade-src: the 100 MHz bench does not test snowpack_trg_100"; exit 1; }
	@echo "grade-src: benches, model and cases of both grades in $(GRADE_SOURCE_80) and $(GRADE_SOURCE)"

# Bench of the register file alone, on the files of both grades, and the
# bench's own faults, each of which must make it fail
.PHONY: register-file-bench
register-file-bench:
	tests/register_file.sh
	tests/register_file.sh --faults

# Proof of the grade's restructured units against the frozen ones, and the
# proof's own fault
.PHONY: unit-proof
unit-proof:
	tests/unit_proof.sh --out $(BUILD)/unit_proof
	@tests/unit_proof.sh --out $(BUILD)/unit_proof_fault --fault > $(BUILD)/unit_proof_fault.log; \
	  status=$$?; tail -n 1 $(BUILD)/unit_proof_fault.log; \
	  [ $$status -eq 1 ] || { echo "unit-proof: FAIL, a swapped distance lane was not caught (exit $$status)"; exit 1; }; \
	  echo "unit-proof: PASS, and the swapped distance lane was caught"

# Scan hops between clock leaves, and the hold cells on scan paths, of a stage
SCAN_HOPS_STAGE ?= 6_final

.PHONY: scan-hops
scan-hops:
	@test -f $(LEVEL_RESULTS)/$(SCAN_HOPS_STAGE).odb || { echo "scan-hops: no $(SCAN_HOPS_STAGE).odb"; exit 1; }
	mkdir -p $(LEVEL_REPORTS)
	SCAN_HOPS_DB=$(LEVEL_RESULTS)/$(SCAN_HOPS_STAGE).odb $(pnr_session) $(CURDIR)/flow/check/scan_hops.tcl \
	  2>&1 | tee $(LEVEL_REPORTS)/scan_hops_$(SCAN_HOPS_STAGE).log

# Whole sign-off of every level, then the project's own checks of the layouts
# Every step runs even when one before it fails, so that one run shows all
# that is open. Steps run one at a time, as a whole sign-off run takes most of
# the machine and the top reads the partition's views.
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_STEPS ?= final-trg_channel+abstract-trg_channel final-snowpack_trg+abstract-snowpack_trg \
  grade-src signoff-run-trg_channel signoff-run-snowpack_trg state-proof register-file-bench \
  scan-shift scan-wires four-state \
  floorplan-check-trg_channel floorplan-check-snowpack_trg spare-check flat-timing sram-pin-slew idle-ratio \
  cell-classes read-latency sample-to-bank \
  final-trg_channel_100+abstract-trg_channel_100 final-snowpack_trg_100+abstract-snowpack_trg_100 \
  signoff-run-trg_channel_100 signoff-run-snowpack_trg_100 unit-proof \
  scan-shift-100 scan-wires-100 four-state-100 \
  floorplan-check-trg_channel_100 floorplan-check-snowpack_trg_100 spare-check-100 flat-timing-100 sram-pin-slew-100 \
  idle-ratio-100 cell-classes-100 read-latency-100 sample-to-bank-100

.PHONY: signoff
signoff:
	@if [ -n "$$CI" ]; then echo "signoff: runs outside CI only, since a whole run takes hours"; exit 1; fi
	@rm -rf $(SIGNOFF_LOGS)
	@passed=(); failed=(); \
	for step in $(SIGNOFF_STEPS); do \
	  mkdir -p $(SIGNOFF_LOGS); log=$(SIGNOFF_LOGS)/$$step.log; \
	  echo "signoff: $$step, log $$log"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory -j1 $${step//+/ } 2>&1 | tee $$log; then \
	    passed+=("$$step"); echo "signoff: $$step passed in $$((SECONDS - start)) s"; \
	  else \
	    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$log | tail -n 1); \
	    failed+=("$$step$${verdict:+ ($$verdict)}"); echo "signoff: $$step FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "signoff: summary"; \
	for step in "$${passed[@]}"; do echo "signoff: passed: $$step"; done; \
	for step in "$${failed[@]}"; do echo "signoff: failed: $$step"; done; \
	echo "$${#passed[@]} passed, $${#failed[@]} failed"; \
	[ $${#failed[@]} -eq 0 ]

# One whole sign-off run of a level, which passes on SIGNOFF PASS alone
# The configurations name build/, so a run from another build folder would
# judge other layouts than the ones just built.
.PHONY: signoff-run-%
# Each whole run records its main figures in runs/signoff.csv, which is
# committed with the run's records.
signoff-run-%:
	@test "$(BUILD)" = "$(CURDIR)/build" || { echo "signoff-run: the configurations read $(CURDIR)/build, not $(BUILD)"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record | tee $(SIGNOFF_LOGS)/signoff_$*.out
	@verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/signoff_$*.out); \
	  [[ "$$verdict" == "SIGNOFF PASS "* ]] || { echo "signoff-run: $* ends with '$$verdict', not SIGNOFF PASS"; exit 1; }

# Project checks of the 100 MHz grade
# Each target runs one check of the released top on the grade's own levels and
# writes its results beside the 80 MHz ones, in folders named *_100. The grade
# has no metal revision, so its released top is its base layout. The scan
# shift and four-state targets above name the 80 MHz files, so the grade has
# recipes of its own for them. Its floorplan checks are the level steps
# floorplan-check-trg_channel_100 and floorplan-check-snowpack_trg_100.
GRADE_100_PARTITION := trg_channel_100
GRADE_100_TOP := snowpack_trg_100
GRADE_100_SAMPLE_PERIOD := 10.0
GRADE_100_DESIGN = $(CURDIR)/designs/$(GRADE_100_TOP).json
GRADE_100_SETTINGS = CHECK_PARTITION=$(GRADE_100_PARTITION) CHECK_TOP=$(GRADE_100_TOP) \
  CHECK_SAMPLE_PERIOD=$(GRADE_100_SAMPLE_PERIOD) CHECK_DESIGN=$(GRADE_100_DESIGN) CHECK_OUTPUT_SUFFIX=_100 \
  RELEASE_TOP_DIR=$(BUILD)/$(GRADE_100_TOP)/final \
  RELEASE_TOP_DB=$(BUILD)/$(GRADE_100_TOP)/results/sky130hd/$(GRADE_100_TOP)/base/6_final.odb \
  RELEASE_TOP_SIGNOFF=$(BUILD)/signoff/$(GRADE_100_TOP) RELEASE_SOURCES=$(GRADE_SOURCE)
GRADE_100_CHECKS := scan-wires spare-check flat-timing sram-pin-slew idle-ratio cell-classes read-latency sample-to-bank
grade_100_final = $(BUILD)/$(1)/final/$(1)

.PHONY: $(addsuffix -100,$(GRADE_100_CHECKS)) scan-shift-100 four-state-100
$(addsuffix -100,$(GRADE_100_CHECKS)):
	$(MAKE) --no-print-directory $(@:-100=) $(GRADE_100_SETTINGS)

scan-shift-100:
	tests/scan_shift.sh --partition $(GRADE_100_PARTITION) --top $(GRADE_100_TOP) \
	  --channel-netlist $(call grade_100_final,$(GRADE_100_PARTITION)).v \
	  --channel-table $(call grade_100_final,$(GRADE_100_PARTITION))_scan_chains.csv \
	  --top-netlist $(call grade_100_final,$(GRADE_100_TOP)).v --top-table $(call grade_100_final,$(GRADE_100_TOP))_scan_chains.csv \
	  --out $(BUILD)/scan_shift_100

four-state-100:
	tools/four_state.sh --design $(GRADE_100_DESIGN) --top $(GRADE_100_TOP) --period $(GRADE_100_SAMPLE_PERIOD) \
	  --out $(BUILD)/four_state_100
	tools/four_state.sh --netlist --top $(GRADE_100_TOP) --period $(GRADE_100_SAMPLE_PERIOD) \
	  --top-netlist $(call grade_100_final,$(GRADE_100_TOP)).v \
	  --partition-netlist $(call grade_100_final,$(GRADE_100_PARTITION)).v --out $(BUILD)/four_state_netlist_100

# Hand-off views of every level
# The SPEF comes from the whole sign-off run, which must have read the same
# GDS. The SDC of each mode is written out whole by a layout session.
HANDOFF_LEVELS := trg_channel snowpack_trg trg_channel_100 snowpack_trg_100
HANDOFF_PARTITION := trg_channel
HANDOFF_TOP := snowpack_trg
HANDOFF_DIR = $(BUILD)/handoff/$(LEVEL)
HANDOFF_MODES ?= $(filter-out flow,$(SDC_MODES))
SIGNOFF_DIR ?= $(CURDIR)/build/signoff
SPEF_CORNERS := slow:ss_100C_1v60 typical:tt_025C_1v80 fast:ff_n40C_1v95

# Every level hands off its own final layout
HANDOFF_VIEWS = $(FINAL_DIR)
HANDOFF_ABSTRACT = $(LEVEL_BUILD)/abstract
HANDOFF_SIGNOFF_NAME = $(LEVEL)
HANDOFF_DB = $(LEVEL_RESULTS)/6_final.odb
HANDOFF_COPIES = $(HANDOFF_VIEWS)/$(DESIGN_NAME).gds=$(DESIGN_NAME).gds \
  $(HANDOFF_ABSTRACT)/$(DESIGN_NAME).lef=$(DESIGN_NAME).lef \
  $(foreach corner,slow typical fast,$(HANDOFF_ABSTRACT)/$(DESIGN_NAME)_$(corner).lib=$(DESIGN_NAME)_$(corner).lib) \
  $(HANDOFF_VIEWS)/$(DESIGN_NAME).v=$(DESIGN_NAME).v \
  $(HANDOFF_VIEWS)/$(DESIGN_NAME)_scan_chains.csv=$(DESIGN_NAME)_scan_chains.csv \
  $(HANDOFF_VIEWS)/$(DESIGN_NAME)_spares.csv=$(DESIGN_NAME)_spares.csv \
  $(foreach pair,$(SPEF_CORNERS),$(SIGNOFF_DIR)/$(HANDOFF_SIGNOFF_NAME)/parasitics/$(lastword $(subst :, ,$(pair))).spef=$(DESIGN_NAME)_$(firstword $(subst :, ,$(pair))).spef)

# Reports of the sign-off run's idle ratio and read latency checks, which
# simulate the top with its partitions, so they go with the top
# The 100 MHz grade's levels end in _100, and so do its checks' logs and
# folders.
HANDOFF_GRADE = $(if $(filter %_100,$(LEVEL)),_100)
HANDOFF_LEVEL_TOP = $(filter $(HANDOFF_TOP)$(HANDOFF_GRADE),$(LEVEL))
HANDOFF_LEVEL_PARTITION = $(HANDOFF_PARTITION)$(HANDOFF_GRADE)
HANDOFF_TOP_NETLIST = $(FINAL_DIR)/$(LEVEL).v
HANDOFF_NETLISTS = $(HANDOFF_TOP_NETLIST) $(BUILD)/$(HANDOFF_LEVEL_PARTITION)/final/$(HANDOFF_LEVEL_PARTITION).v
HANDOFF_REPORTS = $(if $(HANDOFF_LEVEL_TOP),$(SIGNOFF_LOGS)/idle-ratio$(subst _,-,$(HANDOFF_GRADE)).log=$(DESIGN_NAME)_idle_ratio.log \
  $(SIGNOFF_LOGS)/read-latency$(subst _,-,$(HANDOFF_GRADE)).log=$(DESIGN_NAME)_read_latency.log \
  $(SIGNOFF_LOGS)/sample-to-bank$(subst _,-,$(HANDOFF_GRADE)).log=$(DESIGN_NAME)_sample_to_bank.log \
  $(BUILD)/idle_ratio$(HANDOFF_GRADE)/idle.power.log=$(DESIGN_NAME)_idle_power.log \
  $(BUILD)/idle_ratio$(HANDOFF_GRADE)/workload.power.log=$(DESIGN_NAME)_workload_power.log \
  $(BUILD)/idle_ratio$(HANDOFF_GRADE)/workload.log=$(DESIGN_NAME)_workload.log)
HANDOFF_PASSES = $(if $(HANDOFF_LEVEL_TOP),$(SIGNOFF_LOGS)/idle-ratio$(subst _,-,$(HANDOFF_GRADE)).log=idle_ratio \
  $(SIGNOFF_LOGS)/read-latency$(subst _,-,$(HANDOFF_GRADE)).log=read_latency \
  $(SIGNOFF_LOGS)/sample-to-bank$(subst _,-,$(HANDOFF_GRADE)).log=sample_to_bank)
HANDOFF_RUNS = $(if $(HANDOFF_LEVEL_TOP),$(BUILD)/idle_ratio$(HANDOFF_GRADE)/idle.f $(BUILD)/idle_ratio$(HANDOFF_GRADE)/workload.f)
HANDOFF_RUN_NETLISTS = /$(LEVEL)/final/$(LEVEL).v \
  /$(HANDOFF_LEVEL_PARTITION)/final/$(HANDOFF_LEVEL_PARTITION).v

.PHONY: handoff handoff-% level-handoff
handoff:
	@failed=0; for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level level-handoff || failed=1; \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff: FAILED, see the missing views above"; exit 1; }

handoff-%:
	$(MAKE) --no-print-directory LEVEL=$* level-handoff

level-handoff:
	@echo "handoff: $(LEVEL) into $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@missing=0; \
	$(foreach stage,final abstract,$(if $(call stage_current,$(stage)),,\
	  echo "handoff: $(LEVEL): $(stage) is not current; run make $(stage)-$(LEVEL)"; missing=1;)) \
	for pair in $(HANDOFF_COPIES); do \
	  source=$${pair%%=*}; \
	  if [ -s $$source ]; then cp $$source $(HANDOFF_DIR)/$${pair#*=}; \
	  else echo "handoff: $(LEVEL): missing $$source"; missing=1; fi; \
	done; \
	report=$(SIGNOFF_DIR)/$(HANDOFF_SIGNOFF_NAME)/report.json; \
	if [ ! -s $$report ]; then echo "handoff: $(LEVEL): missing $$report"; missing=1; \
	elif [ -s $(HANDOFF_DIR)/$(DESIGN_NAME).gds ]; then \
	  gds=$$(sha256sum < $(HANDOFF_DIR)/$(DESIGN_NAME).gds | cut -d' ' -f1); \
	  grep -q $$gds $$report || { echo "handoff: $(LEVEL): $$report names another GDS, so its SPEF is not of this layout"; missing=1; }; \
	fi; \
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(dir $(LEVEL_CONFIG))$$mode.sdc; test -f $$sdc || sdc=$(LEVEL_SDC); \
	  out=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$mode.sdc; \
	  SDC_MODE=$$mode SDC_SOURCE=$$sdc SDC_DB=$(HANDOFF_DB) SDC_OUT=$$out \
	    $(pnr_session) $(FLOW_COMMON)/write_sdc.tcl > $(LEVEL_BUILD)/handoff_$$mode.log 2>&1; \
	  [ -s $$out ] || { echo "handoff: $(LEVEL): no SDC in mode $$mode, see $(LEVEL_BUILD)/handoff_$$mode.log"; missing=1; }; \
	done; \
	$(PYTHON3) $(FLOW_COMMON)/port_budgets.py --level $(DESIGN_NAME) \
	  $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
	  --out $(HANDOFF_DIR)/$(DESIGN_NAME)_budgets.txt || missing=1; \
	$(PYTHON3) $(FLOW_COMMON)/pin_order.py table $(HANDOFF_VIEWS)/$(DESIGN_NAME).def \
	  --out $(HANDOFF_DIR)/$(DESIGN_NAME)_pins.txt || missing=1; \
	$(if $(HANDOFF_LEVEL_TOP),$(PYTHON3) $(FLOW_COMMON)/pin_order.py lanes --top $(HANDOFF_VIEWS)/$(DESIGN_NAME).def \
	  --partition $(BUILD)/$(HANDOFF_LEVEL_PARTITION)/final/$(HANDOFF_LEVEL_PARTITION).def \
	  --out $(HANDOFF_DIR)/$(DESIGN_NAME)_lanes.txt || missing=1;) \
	for pair in $(HANDOFF_REPORTS); do \
	  source=$${pair%%=*}; \
	  if [ ! -s $$source ]; then echo "handoff: $(LEVEL): missing $$source"; missing=1; continue; fi; \
	  for netlist in $(HANDOFF_NETLISTS); do \
	    [ $$source -nt $$netlist ] || { echo "handoff: $(LEVEL): $$source is older than $$netlist"; missing=1; }; \
	  done; \
	  cp $$source $(HANDOFF_DIR)/$${pair#*=}; \
	done; \
	for pair in $(HANDOFF_PASSES); do \
	  [ "$$(tail -n 1 $${pair%%=*} 2>/dev/null)" = "$${pair#*=}: PASS" ] || \
	    { echo "handoff: $(LEVEL): $${pair%%=*} does not end with $${pair#*=}: PASS"; missing=1; }; \
	done; \
	for list in $(HANDOFF_RUNS); do \
	  for netlist in $(HANDOFF_RUN_NETLISTS); do \
	    grep -q "$$netlist$$" $$list 2>/dev/null || { echo "handoff: $(LEVEL): $$list does not simulate the final $$netlist"; missing=1; }; \
	  done; \
	done; \
	stat -c '%12s  %n' $(HANDOFF_DIR)/* 2>/dev/null | sed 's|^|handoff: |'; \
	[ $$missing -eq 0 ] || { echo "handoff: $(LEVEL) is incomplete"; exit 1; }

# Metal-only ECOs on the routed levels
include flow/eco.mk

# Stage inputs of the frozen 80 MHz levels against their record, and the
# check's own fault
# The check lists the inputs in a build folder of its own, where the top finds
# no partition views, so that the record follows from committed files alone.
FROZEN_INPUTS_DIR ?= $(BUILD)/frozen_inputs

.PHONY: frozen-inputs frozen-inputs-record
frozen-inputs:
	@mkdir -p $(FROZEN_INPUTS_DIR)
	python3 flow/check/frozen_inputs.py --build $(FROZEN_INPUTS_DIR)/build --out $(FROZEN_INPUTS_DIR)/frozen_inputs.txt
	@python3 flow/check/frozen_inputs.py --build $(FROZEN_INPUTS_DIR)/build --fault > $(FROZEN_INPUTS_DIR)/fault.log; \
	  status=$$?; tail -n 1 $(FROZEN_INPUTS_DIR)/fault.log; \
	  [ $$status -eq 1 ] || { echo "frozen-inputs: FAIL, a changed RTL file was not caught (exit $$status)"; exit 1; }; \
	  echo "frozen-inputs: PASS, and a changed RTL file was caught"

frozen-inputs-record:
	python3 flow/check/frozen_inputs.py --build $(FROZEN_INPUTS_DIR)/build --write
