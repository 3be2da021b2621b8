# Checks of the final netlists

# Checked grade
# The checks judge the 80 MHz levels unless these name another grade's: the
# partition and the top (each a level, design and module name), the sample
# clock period in ns, the top's design description, and a suffix for the
# output folders, so that the results of both grades stand side by side.
CHECK_PARTITION ?= trg_channel
CHECK_TOP ?= snowpack_trg
CHECK_SAMPLE_PERIOD ?= 12.5
CHECK_DESIGN ?= $(CURDIR)/designs/$(CHECK_TOP).json
CHECK_OUTPUT_SUFFIX ?=
check_design = $(abspath $(CHECK_DESIGN))
check_partition_netlist = $(BUILD)/$(CHECK_PARTITION)/final/$(CHECK_PARTITION).v
check_levels = --top $(CHECK_TOP) --partition $(CHECK_PARTITION)

# Released top
# Every check of the top reads its final layout unless these name another
# layout of it, such as a metal-only ECO: the folder of its netlist, DEF,
# chain table and spares lists, its database, its sign-off run (for the
# parasitics) and the bench copy that simulates it (tb/ and tests/cases, as
# make grade-src writes it). A layout with no list of used spares counts
# every spare as unused.
RELEASE_TOP_DIR ?= $(BUILD)/$(CHECK_TOP)/final
RELEASE_TOP_DB ?= $(BUILD)/$(CHECK_TOP)/results/sky130hd/$(CHECK_TOP)/base/6_final.odb
RELEASE_TOP_SIGNOFF ?= $(BUILD)/signoff/$(CHECK_TOP)
RELEASE_SOURCES ?= $(BUILD)/grade_src/80
release_top_dir = $(abspath $(RELEASE_TOP_DIR))
release_top_db = $(abspath $(RELEASE_TOP_DB))
release_top_signoff = $(abspath $(RELEASE_TOP_SIGNOFF))
release_sources = $(abspath $(RELEASE_SOURCES))
RELEASE_TOP_NETLIST = $(release_top_dir)/$(CHECK_TOP).v
RELEASE_TOP_SPARES_USED = $(wildcard $(release_top_dir)/$(CHECK_TOP)_spares_used.csv)
RELEASE_TOP_CHANGED = $(filter-out $(abspath $(BUILD)/$(CHECK_TOP)/final),$(release_top_dir))

# Flat timing of both levels with extracted parasitics
# Each mode and corner is timed in a session of its own. The parasitics are
# the sign-off command's by default. Point FLAT_TOP_PARASITICS and
# FLAT_PARTITION_PARASITICS at another run's parasitics folder to time that.
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing$(CHECK_OUTPUT_SUFFIX)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
FLAT_SDC_DIR ?= $(CURDIR)/flow/$(CHECK_TOP)
FLAT_TOP_NETLIST ?= $(RELEASE_TOP_NETLIST)
FLAT_PARTITION_NETLIST ?= $(check_partition_netlist)
FLAT_TOP_PARASITICS ?= $(release_top_signoff)/parasitics
FLAT_PARTITION_PARASITICS ?= $(BUILD)/signoff/$(CHECK_PARTITION)/parasitics
FLAT_KIT_LIB_DIR ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
FLAT_SRAM_LIB ?= $(BUILD)/$(CHECK_TOP)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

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
	    FLAT_TOP=$(CHECK_TOP) FLAT_PARTITION=$(CHECK_PARTITION) \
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
SRAM_PIN_SLEW_DIR ?= $(BUILD)/sram_pin_slew$(CHECK_OUTPUT_SUFFIX)
SRAM_PIN_SLEW_NETLIST ?= $(RELEASE_TOP_NETLIST)
SRAM_PIN_SLEW_PARTITION_LIB ?= $(BUILD)/$(CHECK_PARTITION)/abstract/$(CHECK_PARTITION)_slow.lib
SRAM_PIN_SLEW_PARASITICS ?= $(release_top_signoff)/parasitics/ss_100C_1v60.spef
SRAM_PIN_SLEW_KIT_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_PIN_SLEW_SRAM_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_PIN_SLEW_SDC ?= $(CURDIR)/flow/$(CHECK_TOP)/func.sdc
SRAM_PIN_SLEW_LIMIT ?=

.PHONY: sram-pin-slew
sram-pin-slew:
	@test -x "$(PNR_EXE)" || { echo "sram_pin_slew: FAIL, no place-and-route tool"; exit 1; }
	@mkdir -p $(SRAM_PIN_SLEW_DIR)
	@log=$(SRAM_PIN_SLEW_DIR)/sram_pin_slew.log; \
	echo "sram-pin-slew: log $$log"; \
	SRAM_PIN_SLEW_TOP=$(CHECK_TOP) SRAM_PIN_SLEW_PARTITION=$(CHECK_PARTITION) \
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
IDLE_RATIO_DIR ?= $(BUILD)/idle_ratio$(CHECK_OUTPUT_SUFFIX)
release_bench = --top-netlist $(RELEASE_TOP_NETLIST) --partition-netlist $(check_partition_netlist) \
  --sources $(release_sources) --design $(check_design)

# Start the idle and workload windows at the same sample clock in every grade
# At 12.5 ns they start at 38,000 and 12,000 ns.
IDLE_RATIO_IDLE_FROM_CLOCK ?= 3040
IDLE_RATIO_WORKLOAD_FROM_CLOCK ?= 960
clock_ns = $(shell awk 'BEGIN {print $(1) * $(CHECK_SAMPLE_PERIOD)}')

.PHONY: idle-ratio read-latency
idle-ratio:
	POWER_SESSION="$(pnr_session)" tests/idle_ratio.sh $(release_bench) $(check_levels) \
	  --sdc $(CURDIR)/flow/$(CHECK_TOP)/func.sdc --top-parasitics $(release_top_signoff)/parasitics \
	  --partition-parasitics $(BUILD)/signoff/$(CHECK_PARTITION)/parasitics \
	  --idle-from-ns $(call clock_ns,$(IDLE_RATIO_IDLE_FROM_CLOCK)) \
	  --workload-from-ns $(call clock_ns,$(IDLE_RATIO_WORKLOAD_FROM_CLOCK)) \
	  --out $(IDLE_RATIO_DIR) $(IDLE_RATIO_OPTIONS)

read-latency:
	tests/read_latency.sh $(release_bench) --idle-ratio-out $(IDLE_RATIO_DIR) \
	  --out $(BUILD)/read_latency$(CHECK_OUTPUT_SUFFIX) $(READ_LATENCY_OPTIONS)

# Sample-to-bank latency of the RTL and the final netlists
# Give the script its options through SAMPLE_TO_BANK_OPTIONS, such as --rtl,
# --netlist or --top-netlist FILE.
SAMPLE_TO_BANK_OPTIONS ?=

.PHONY: sample-to-bank
sample-to-bank:
	tests/sample_to_bank.sh $(release_bench) --top $(CHECK_TOP) --period $(CHECK_SAMPLE_PERIOD) \
	  --out $(BUILD)/sample_to_bank$(CHECK_OUTPUT_SUFFIX) $(SAMPLE_TO_BANK_OPTIONS)

# Cell classes of the top's final layout
# The layout session reads the top's final database, so the report names the
# flow's own cells. Give the script its options through CELL_CLASSES_OPTIONS,
# such as --out DIR, or --saif-floor-pct N for a trial layout whose netlist
# differs from the simulated one. Spares that an ECO uses form a class apart.
CELL_CLASSES_OPTIONS ?=

.PHONY: cell-classes
cell-classes:
	POWER_SESSION="$(pnr_session)" tests/cell_classes.sh --build $(BUILD) $(check_levels) --db $(release_top_db) \
	  --spef $(release_top_signoff)/parasitics/tt_025C_1v80.spef --sdc $(CURDIR)/flow/$(CHECK_TOP)/func.sdc \
	  --workload-saif $(IDLE_RATIO_DIR)/workload.saif --idle-saif $(IDLE_RATIO_DIR)/idle.saif \
	  --out $(BUILD)/cell_classes$(CHECK_OUTPUT_SUFFIX) \
	  $(if $(RELEASE_TOP_SPARES_USED),--spares-used $(RELEASE_TOP_SPARES_USED)) $(CELL_CLASSES_OPTIONS)

# Routed length of the scan chains in the final layouts
# Both levels are measured unless LEVEL is given on the command line. A hop
# whose net also feeds logic counts its pin-to-pin Manhattan distance instead
# of its wire, and the links to the partitions' pins are listed apart.
SCAN_WIRES_DIR ?= $(BUILD)/scan_wires$(CHECK_OUTPUT_SUFFIX)
SCAN_WIRES_LEVELS ?= $(if $(filter command line,$(origin LEVEL)),$(LEVEL),$(CHECK_TOP) $(CHECK_PARTITION))
SCAN_WIRES_DB_$(CHECK_PARTITION) ?= $(BUILD)/$(CHECK_PARTITION)/results/$(PLATFORM)/$(CHECK_PARTITION)/base/6_final.odb
SCAN_WIRES_DB_$(CHECK_TOP) ?= $(release_top_db)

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
SPARE_CHECK_DIR ?= $(BUILD)/spare_check$(CHECK_OUTPUT_SUFFIX)
SPARE_CHECK_SHARE ?= 1.0
SPARE_CHECK_RADIUS_$(CHECK_PARTITION) ?= 100
SPARE_CHECK_RADIUS_$(CHECK_TOP) ?= 200
SPARE_KEEPOUT ?= 1040 966.8 1320 1053.96
SPARE_FAULTS ?= remove_cluster resize
SPARE_TOP_FAULTS ?= spare_listed $(if $(RELEASE_TOP_SPARES_USED),spare_unlisted)
SPARE_DIR_$(CHECK_PARTITION) = $(BUILD)/$(CHECK_PARTITION)/final
SPARE_DIR_$(CHECK_TOP) = $(release_top_dir)
spare_inputs = $(SPARE_DIR_$(1))/$(1).def $(SPARE_DIR_$(1))/$(1)_spares.csv --radius $(SPARE_CHECK_RADIUS_$(1)) --share $(SPARE_CHECK_SHARE)

.PHONY: spare-check
spare-check:
	@mkdir -p $(SPARE_CHECK_DIR)
	@check_$(CHECK_PARTITION)() { python3 flow/check/spare_check.py $(CHECK_PARTITION) $(call spare_inputs,$(CHECK_PARTITION)) "$$@"; }; \
	check_$(CHECK_TOP)() { python3 flow/check/spare_check.py $(CHECK_TOP) $(call spare_inputs,$(CHECK_TOP)) \
	  --keepout $(SPARE_KEEPOUT) --lef $(BUILD)/$(CHECK_PARTITION)/abstract/$(CHECK_PARTITION).lef \
	  $(if $(RELEASE_TOP_SPARES_USED),--spares-used $(RELEASE_TOP_SPARES_USED)) "$$@"; }; \
	failed=""; \
	for level in $(CHECK_PARTITION) $(CHECK_TOP); do \
	  log=$(SPARE_CHECK_DIR)/$$level.log; \
	  echo "spare-check: $$level, log $$log"; \
	  check_$$level > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^spare_check: (PASS|FAIL|[a-z0-9_]+: (PASS|FAIL)|[a-z0-9_]+: [0-9]+ logic cells|[a-z0-9_]+: [0-9]+ spares in use|  in use )' $$log; \
	  [ $$status -eq 0 ] || failed="$$failed $$level"; \
	done; \
	for pair in $(foreach fault,$(SPARE_FAULTS),$(CHECK_PARTITION):$(fault)) $(foreach fault,$(SPARE_TOP_FAULTS),$(CHECK_TOP):$(fault)); do \
	  level=$${pair%%:*}; fault=$${pair#*:}; \
	  log=$(SPARE_CHECK_DIR)/$${level}_$$fault.log; \
	  echo "spare-check: $$level with the fault $$fault, log $$log"; \
	  check_$$level --fault $$fault > $$log 2>&1; \
	  status=$$?; \
	  grep -E '^spare_check: (fault planted|FAIL|[a-z0-9_]+: (PASS|FAIL))' $$log; \
	  if [ $$status -eq 1 ] && grep -q '^spare_check: fault planted' $$log; then \
	    echo "spare-check: the fault $$fault was caught"; \
	  else \
	    echo "spare-check: FAIL, the fault $$fault was not caught (exit $$status)"; failed="$$failed $$fault"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "spare-check: FAIL in$$failed"; exit 1; }; \
	echo "spare-check: PASS at both levels, and every planted fault caught"
