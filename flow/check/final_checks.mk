# Checks of the final netlists

# Released top
# Every check of the top reads the frozen base unless these name another
# layout of it, such as a metal-only ECO: the folder of its netlist, DEF,
# chain table and spares lists, its database, its sign-off run (for the
# parasitics) and the root of the sources whose benches simulate it (tb/,
# designs/, tests/cases and rtl/). The base has no list of used spares, and
# without one every spare counts as unused.
RELEASE_TOP_DIR ?= $(BUILD)/snowpack_trg/final
RELEASE_TOP_DB ?= $(BUILD)/snowpack_trg/results/sky130hd/snowpack_trg/base/6_final.odb
RELEASE_TOP_SIGNOFF ?= $(BUILD)/signoff/snowpack_trg
RELEASE_SOURCES ?= $(CURDIR)
release_top_dir = $(abspath $(RELEASE_TOP_DIR))
release_top_db = $(abspath $(RELEASE_TOP_DB))
release_top_signoff = $(abspath $(RELEASE_TOP_SIGNOFF))
release_sources = $(abspath $(RELEASE_SOURCES))
RELEASE_TOP_NETLIST = $(release_top_dir)/snowpack_trg.v
RELEASE_TOP_SPARES_USED = $(wildcard $(release_top_dir)/snowpack_trg_spares_used.csv)
RELEASE_TOP_CHANGED = $(filter-out $(abspath $(BUILD)/snowpack_trg/final),$(release_top_dir))

# Flat timing of both levels with extracted parasitics
# Each mode and corner is timed in a session of its own. The parasitics are
# the sign-off command's by default. Point FLAT_TOP_PARASITICS and
# FLAT_PARTITION_PARASITICS at another run's parasitics folder to time that.
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
FLAT_SDC_DIR ?= $(CURDIR)/flow/snowpack_trg
FLAT_TOP_NETLIST ?= $(RELEASE_TOP_NETLIST)
FLAT_PARTITION_NETLIST ?= $(BUILD)/trg_channel/final/trg_channel.v
FLAT_TOP_PARASITICS ?= $(release_top_signoff)/parasitics
FLAT_PARTITION_PARASITICS ?= $(BUILD)/signoff/trg_channel/parasitics
FLAT_KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLAT_SRAM_LIB ?= $(BUILD)/snowpack_trg/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

.PHONY: flat-timing
flat-timing:
	@test -x "$(PNR_EXE)" || { echo "flat-timing: FAIL, no place-and-route tool"; exit 1; }
	@mkdir -p $(FLAT_TIMING_DIR)
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_TIMING_DIR)/$${mode}_$$corner.log; \
	    echo "flat-timing: $$mode at $$corner, log $$log"; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$$mode.sdc \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	    FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_PARTITION_PARASITICS=$(FLAT_PARTITION_PARASITICS) \
	    FLAT_KIT_LIB_DIR=$(FLAT_KIT_LIB_DIR) FLAT_SRAM_LIB=$(FLAT_SRAM_LIB) \
	      $(pnr_session) $(CURDIR)/flow/check/flat_timing.tcl > $$log 2>&1 || failed="$$failed $${mode}_$$corner"; \
	    grep -E '^flat_timing: (.* (setup|hold) worst slack|PASS|FAIL|FAULT)' $$log || failed="$$failed $${mode}_$$corner"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "flat-timing: FAIL in$$failed"; exit 1; }; \
	echo "flat-timing: PASS in every mode and corner"

# Slew at the SRAM input pins of the top, at ss with extracted parasitics
# The constraints' design-wide transition limit may exceed what the SRAM's
# view supports, so this holds every SRAM input to the view's own default.
# The top is linked alone, with the partitions' slow abstract as macros. Set
# SRAM_PIN_SLEW_LIMIT (ns) to replace the view's limit.
SRAM_PIN_SLEW_DIR ?= $(BUILD)/sram_pin_slew
SRAM_PIN_SLEW_NETLIST ?= $(RELEASE_TOP_NETLIST)
SRAM_PIN_SLEW_PARTITION_LIB ?= $(BUILD)/trg_channel/abstract/trg_channel_slow.lib
SRAM_PIN_SLEW_PARASITICS ?= $(release_top_signoff)/parasitics/ss_100C_1v60.spef
SRAM_PIN_SLEW_KIT_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_PIN_SLEW_SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_PIN_SLEW_SDC ?= $(CURDIR)/flow/snowpack_trg/func.sdc
SRAM_PIN_SLEW_LIMIT ?=

.PHONY: sram-pin-slew
sram-pin-slew:
	@test -x "$(PNR_EXE)" || { echo "sram_pin_slew: FAIL, no place-and-route tool"; exit 1; }
	@mkdir -p $(SRAM_PIN_SLEW_DIR)
	@log=$(SRAM_PIN_SLEW_DIR)/sram_pin_slew.log; \
	echo "sram-pin-slew: log $$log"; \
	SRAM_PIN_SLEW_NETLIST=$(SRAM_PIN_SLEW_NETLIST) SRAM_PIN_SLEW_PARTITION_LIB=$(SRAM_PIN_SLEW_PARTITION_LIB) \
	SRAM_PIN_SLEW_PARASITICS=$(SRAM_PIN_SLEW_PARASITICS) SRAM_PIN_SLEW_KIT_LIB=$(SRAM_PIN_SLEW_KIT_LIB) \
	SRAM_PIN_SLEW_SRAM_LIB=$(SRAM_PIN_SLEW_SRAM_LIB) SRAM_PIN_SLEW_SDC=$(SRAM_PIN_SLEW_SDC) \
	SRAM_PIN_SLEW_LIMIT=$(SRAM_PIN_SLEW_LIMIT) \
	  $(pnr_session) $(CURDIR)/flow/check/sram_pin_slew.tcl > $$log 2>&1; status=$$?; \
	grep '^sram_pin_slew: ' $$log; \
	verdict=$$(tail -n 1 $$log); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "sram_pin_slew: PASS" ]; then exit 0; fi; \
	case "$$verdict" in \
	  "sram_pin_slew: FAIL"*) ;; \
	  *) tail -n 5 $$log; echo "sram_pin_slew: FAIL, the session ended with status $$status and no verdict";; \
	esac; \
	exit 1

# Idle power ratio and read latency of the final netlists
# The power report runs in the layout session, which links the hierarchy and
# lands the partition's parasitics and activity in all four instances. Give
# either script its options through IDLE_RATIO_OPTIONS or READ_LATENCY_OPTIONS,
# such as --top-parasitics DIR to read another run's parasitics.
IDLE_RATIO_OPTIONS ?=
READ_LATENCY_OPTIONS ?=
release_bench = --top-netlist $(RELEASE_TOP_NETLIST) --sources $(release_sources)

.PHONY: idle-ratio read-latency
idle-ratio:
	POWER_SESSION="$(pnr_session)" tests/idle_ratio.sh $(release_bench) \
	  --top-parasitics $(release_top_signoff)/parasitics $(IDLE_RATIO_OPTIONS)

read-latency:
	tests/read_latency.sh $(release_bench) $(READ_LATENCY_OPTIONS)

# Sample-to-bank latency of the RTL and the final netlists
# Give the script its options through SAMPLE_TO_BANK_OPTIONS, such as --rtl,
# --netlist or --top-netlist FILE.
SAMPLE_TO_BANK_OPTIONS ?=

.PHONY: sample-to-bank
sample-to-bank:
	tests/sample_to_bank.sh $(release_bench) $(SAMPLE_TO_BANK_OPTIONS)

# Cell classes of the top's final layout
# The layout session reads the top's final database, so the report names the
# flow's own cells. Give the script its options through CELL_CLASSES_OPTIONS,
# such as --out DIR, or --saif-floor-pct N for a trial layout whose netlist
# differs from the simulated one. Spares that an ECO uses form a class apart.
CELL_CLASSES_OPTIONS ?=

.PHONY: cell-classes
cell-classes:
	POWER_SESSION="$(pnr_session)" tests/cell_classes.sh --build $(BUILD) --db $(release_top_db) \
	  --spef $(release_top_signoff)/parasitics/tt_025C_1v80.spef \
	  $(if $(RELEASE_TOP_SPARES_USED),--spares-used $(RELEASE_TOP_SPARES_USED)) $(CELL_CLASSES_OPTIONS)

# Routed length of the scan chains in the final layouts
# Both levels are measured unless LEVEL is given on the command line. A hop
# whose net also feeds logic counts its pin-to-pin Manhattan distance instead
# of its wire, and the links to the partitions' pins are listed apart.
SCAN_WIRES_DIR ?= $(BUILD)/scan_wires
SCAN_WIRES_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(LEVELS))
SCAN_WIRES_DB_trg_channel ?= $(BUILD)/trg_channel/results/$(PLATFORM)/trg_channel/base/6_final.odb
SCAN_WIRES_DB_snowpack_trg ?= $(release_top_db)

.PHONY: scan-wires
scan-wires:
	@test -x "$(PNR_EXE)" || { echo "scan-wires: FAIL, no place-and-route tool"; exit 1; }
	@mkdir -p $(SCAN_WIRES_DIR)
	@failed=""; \
	$(foreach level,$(SCAN_WIRES_LEVELS),db_$(level)=$(or $(SCAN_WIRES_DB_$(level)),$(BUILD)/$(level)/results/$(PLATFORM)/$(level)/base/6_final.odb);) \
	for level in $(SCAN_WIRES_LEVELS); do \
	  log=$(SCAN_WIRES_DIR)/$$level.log; \
	  db=db_$$level; \
	  echo "scan-wires: $$level, log $$log"; \
	  SCAN_WIRES_DB=$${!db} \
	    $(pnr_session) $(CURDIR)/flow/check/scan_wires.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^scan_wires: (chain [0-9]+|total|longest|FAIL)' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^scan_wires: PASS' $$log; then failed="$$failed $$level"; fi; \
	done; \
	test -z "$$failed" || { echo "scan-wires: FAIL in$$failed"; exit 1; }; \
	echo "scan-wires: PASS, every chain traced"

# Spare cells of both levels' final layouts, and the check's own faults
# The top keeps its spares out of SPARE_KEEPOUT (x1 y1 x2 y2 in um), the read
# channel's west stretch, where global routing overflows. Each fault is
# planted in a level's layout and must fail a check that the layout as read
# passes. Such a run exits 1, while exit 2 means the check could not run. The
# top's faults list an unused spare as used, and where an ECO uses spares,
# leave one of them off its list.
SPARE_CHECK_DIR ?= $(BUILD)/spare_check
SPARE_CHECK_SHARE ?= 1.0
SPARE_CHECK_RADIUS_trg_channel ?= 100
SPARE_CHECK_RADIUS_snowpack_trg ?= 200
SPARE_KEEPOUT ?= 1040 966.8 1320 1053.96
SPARE_FAULTS ?= remove_cluster resize
SPARE_TOP_FAULTS ?= spare_listed $(if $(RELEASE_TOP_SPARES_USED),spare_unlisted)
SPARE_DIR_trg_channel = $(BUILD)/trg_channel/final
SPARE_DIR_snowpack_trg = $(release_top_dir)
spare_inputs = $(SPARE_DIR_$(1))/$(1).def $(SPARE_DIR_$(1))/$(1)_spares.csv --radius $(SPARE_CHECK_RADIUS_$(1)) --share $(SPARE_CHECK_SHARE)

.PHONY: spare-check
spare-check:
	@mkdir -p $(SPARE_CHECK_DIR)
	@check_trg_channel() { python3 flow/check/spare_check.py trg_channel $(call spare_inputs,trg_channel) "$$@"; }; \
	check_snowpack_trg() { python3 flow/check/spare_check.py snowpack_trg $(call spare_inputs,snowpack_trg) \
	  --keepout $(SPARE_KEEPOUT) --lef $(BUILD)/trg_channel/abstract/trg_channel.lef \
	  $(if $(RELEASE_TOP_SPARES_USED),--spares-used $(RELEASE_TOP_SPARES_USED)) "$$@"; }; \
	failed=""; \
	for level in trg_channel snowpack_trg; do \
	  log=$(SPARE_CHECK_DIR)/$$level.log; \
	  echo "spare-check: $$level, log $$log"; \
	  check_$$level > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^spare_check: (PASS|FAIL|[a-z_]+: (PASS|FAIL)|[a-z_]+: [0-9]+ logic cells|[a-z_]+: [0-9]+ spares in use|  in use )' $$log; \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	for pair in $(foreach fault,$(SPARE_FAULTS),trg_channel:$(fault)) $(foreach fault,$(SPARE_TOP_FAULTS),snowpack_trg:$(fault)); do \
	  level=$${pair%%:*}; fault=$${pair#*:}; \
	  log=$(SPARE_CHECK_DIR)/$${level}_$$fault.log; \
	  echo "spare-check: $$level with the fault $$fault, log $$log"; \
	  check_$$level --fault $$fault > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^spare_check: (fault planted|FAIL|[a-z_]+: (PASS|FAIL))' $$log; \
	  if [ $$status -eq 1 ] && grep -q '^spare_check: fault planted' $$log; then \
	    echo "spare-check: the fault $$fault was caught"; \
	  else \
	    echo "spare-check: FAIL, the fault $$fault was not caught (exit $$status)"; failed="$$failed $$fault"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "spare-check: FAIL in$$failed"; exit 1; }; \
	echo "spare-check: PASS at both levels, and every planted fault caught"
