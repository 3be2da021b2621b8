# Checks of the final netlists

# Flat timing of both levels with extracted parasitics
# Each mode and corner is timed in a session of its own. The parasitics are
# the sign-off command's by default. Point FLAT_TOP_PARASITICS and
# FLAT_PARTITION_PARASITICS at another run's parasitics folder to time that.
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
FLAT_SDC_DIR ?= $(CURDIR)/flow/snowpack_trg
FLAT_TOP_NETLIST ?= $(BUILD)/snowpack_trg/final/snowpack_trg.v
FLAT_PARTITION_NETLIST ?= $(BUILD)/trg_channel/final/trg_channel.v
FLAT_TOP_PARASITICS ?= $(BUILD)/signoff/snowpack_trg/parasitics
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

# Idle power ratio and read latency of the final netlists
# The power report runs in the layout session, which links the hierarchy and
# lands the partition's parasitics and activity in all four instances. Give
# either script its options through IDLE_RATIO_OPTIONS or READ_LATENCY_OPTIONS,
# such as --top-parasitics DIR to read another run's parasitics.
IDLE_RATIO_OPTIONS ?=
READ_LATENCY_OPTIONS ?=

.PHONY: idle-ratio read-latency
idle-ratio:
	POWER_SESSION="$(pnr_session)" tests/idle_ratio.sh $(IDLE_RATIO_OPTIONS)

read-latency:
	tests/read_latency.sh $(READ_LATENCY_OPTIONS)

# Sample-to-bank latency of the RTL and the final netlists
# Give the script its options through SAMPLE_TO_BANK_OPTIONS, such as --rtl,
# --netlist or --top-netlist FILE.
SAMPLE_TO_BANK_OPTIONS ?=

.PHONY: sample-to-bank
sample-to-bank:
	tests/sample_to_bank.sh $(SAMPLE_TO_BANK_OPTIONS)
