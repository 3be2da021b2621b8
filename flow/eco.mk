# ECOs on the routed levels

ECO ?=
ECO_FOLDER := $(CURDIR)/eco/$(ECO)
ECO_CHANGES := $(ECO_FOLDER)/changes
ECO_PATCH := $(ECO_FOLDER)/rtl.patch
ECO_DIR := $(LEVEL_BUILD)/eco/$(ECO)
ECO_RESULTS := $(LEVEL_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_REPORTS := $(LEVEL_BUILD)/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO)
ECO_VARIANT_DIRS := $(foreach kind,results reports logs objects,$(LEVEL_BUILD)/$(kind)/$(PLATFORM)/$(DESIGN_NICKNAME)/$(ECO))
ECO_SOURCE := $(BUILD)/eco_src/$(ECO)
ECO_SYNTH := $(ECO_DIR)/synth
ECO_LAYOUT := $(ECO_DIR)/$(DESIGN_NAME).gds
ECO_ABSTRACT := $(ECO_DIR)/abstract/$(DESIGN_NAME).lef

# Check the ECO's name before any target runs
ifneq ($(filter eco eco-rtl eco-synth,$(MAKECMDGOALS)),)
ifeq ($(strip $(ECO)),)
$(error eco: name the ECO, as in 'make eco LEVEL=snowpack_trg ECO=revision_2')
endif
ifeq ($(ECO),base)
$(error eco: 'base' is the name of the frozen layout's own results)
endif
ifeq ($(wildcard $(ECO_FOLDER)/.),)
$(error eco: no folder eco/$(ECO))
endif
endif

.PHONY: eco eco-rtl eco-synth
eco: $(ECO_LAYOUT) $(ECO_ABSTRACT)
	@echo "eco: $(ECO) on $(LEVEL) is in $(ECO_DIR)"

# Layout of the ECO
# The session starts from the frozen level's final database and writes the
# routed result as 6_1_fill.odb of a flow variant named after the ECO. The
# stock flow's final report and GDS merge then run on that variant, as the
# final stage does on the frozen level, and the base results stay untouched.
$(ECO_LAYOUT): $(ECO_CHANGES) $(wildcard $(LEVEL_RESULTS)/6_final.odb $(LEVEL_RESULTS)/6_final.sdc $(LEVEL_RESULTS)/3_scan_chains.csv) \
  $(FLOW_COMMON)/eco.tcl $(FLOW_COMMON)/gds_pins.py $(FLOW_COMMON)/netlist.tcl
	@test -n "$(ECO)" -a "$(ECO)" != base || { echo "eco: no ECO named, or the name base"; exit 1; }
	@test -f $(LEVEL_RESULTS)/6_final.odb || { echo "eco: no final layout of $(LEVEL); run make final LEVEL=$(LEVEL)"; exit 1; }
	@test -f $(ECO_CHANGES) || { echo "eco: eco/$(ECO) has no change list"; exit 1; }
	rm -rf $(ECO_VARIANT_DIRS) $(ECO_DIR)/$(DESIGN_NAME).* $(ECO_DIR)/$(DESIGN_NAME)_* $(ECO_DIR)/abstract
	mkdir -p $(ECO_DIR) $(ECO_RESULTS) $(ECO_REPORTS)
	ECO_BASE_DB=$(LEVEL_RESULTS)/6_final.odb ECO_BASE_SDC=$(LEVEL_RESULTS)/6_final.sdc ECO_CHANGES=$(ECO_CHANGES) \
	  ECO_BASE_TABLE=$(LEVEL_RESULTS)/3_scan_chains.csv \
	  ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	  $(pnr_session) $(FLOW_COMMON)/eco.tcl 2>&1 | tee $(ECO_DIR)/eco.log
	$(layout) FLOW_VARIANT=$(ECO) do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/$(DESIGN_NAME).def
	NETLIST_DB=$(ECO_RESULTS)/6_final.odb NETLIST_FILE=$(ECO_DIR)/$(DESIGN_NAME).v \
	  $(pnr_session) $(FLOW_COMMON)/netlist.tcl
	cp $(ECO_RESULTS)/6_1_scan_chains.csv $(ECO_DIR)/$(DESIGN_NAME)_scan_chains.csv
	cp $(ECO_RESULTS)/6_1_spares_used.csv $(ECO_DIR)/$(DESIGN_NAME)_spares_used.csv
	$(if $(wildcard $(LEVEL_RESULTS)/5_1_spares.csv),cp $(LEVEL_RESULTS)/5_1_spares.csv $(ECO_DIR)/$(DESIGN_NAME)_spares.csv)
	$(PYTHON) $(FLOW_COMMON)/gds_pins.py $(ECO_RESULTS)/6_final.gds $@

# Abstract views of the ECO, one session a corner
$(ECO_ABSTRACT): private ABSTRACT_DIR := $(ECO_DIR)/abstract
$(ECO_ABSTRACT): private ABSTRACT_SOURCE := 6_final
$(ECO_ABSTRACT): private LEVEL_RESULTS := $(ECO_RESULTS)
$(ECO_ABSTRACT): $(ECO_LAYOUT) $(FLOW_COMMON)/abstract.tcl
	$(write_abstract)

# Source copy of the ECO
# rtl/, tb/, designs/, model/ and tests/cases/ are copied whole and the ECO's
# patch is applied to the copy, whose design descriptions then name the
# copied files.
eco-rtl:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	cp -r rtl tb designs model $(ECO_SOURCE)/
	cp -r tests/cases $(ECO_SOURCE)/tests/
	@if [ -f $(ECO_PATCH) ]; then \
	  echo "eco-rtl: applying eco/$(ECO)/rtl.patch"; \
	  patch -p1 --batch --forward --dry-run -d $(ECO_SOURCE) < $(ECO_PATCH) > /dev/null \
	    || { echo "eco-rtl: eco/$(ECO)/rtl.patch does not apply"; exit 1; }; \
	  patch -p1 --batch --forward -d $(ECO_SOURCE) < $(ECO_PATCH); \
	else \
	  echo "eco-rtl: eco/$(ECO) has no patch, so the copy equals the frozen sources"; \
	fi
	$(PYTHON3) $(FLOW_COMMON)/eco_design.py $(ECO_SOURCE) $(CURDIR)

# Synthesis of the patched copy, the reference for equivalence
# The level's settings find their RTL under PROJECT_ROOT, which points at
# the copy for this target alone.
eco-synth: private PROJECT_ROOT := $(ECO_SOURCE)
eco-synth: eco-rtl
	@test -n "$(VERILOG_FILES)" -a -z "$(filter-out $(ECO_SOURCE)/%,$(VERILOG_FILES))" \
	  || { echo "eco-synth: the RTL of $(LEVEL) does not all come from $(ECO_SOURCE)"; exit 1; }
	rm -rf $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH)/$(DESIGN_NAME).v,$(ECO_SYNTH)/stages,$(ECO_SYNTH)/reports)
	@grep -q "^module $(DESIGN_NAME)\b" $(ECO_SYNTH)/$(DESIGN_NAME).v || { echo "eco-synth: no netlist of $(DESIGN_NAME)"; exit 1; }
	@echo "eco-synth: $(ECO_SYNTH)/$(DESIGN_NAME).v from $(words $(VERILOG_FILES)) files under $(ECO_SOURCE)"
