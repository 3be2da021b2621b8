# Top level flow settings, 100 MHz grade

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

# Design
# The partition is a macro here, so only its reset retiming register is read
# from the channel's RTL. The grade's units come from rtl_100 and the rest
# from the frozen folders, named one by one, since the 80 MHz flows read
# those folders whole.
export DESIGN_NAME = snowpack_trg_100
export DESIGN_NICKNAME = snowpack_trg_100
export PLATFORM = sky130hd
FROZEN_UNITS = common/bank_ram common/clock_gate common/sync_cell channel/reset_retime \
               top/metal_revision top/read_port top/record_entry top/record_fifo top/record_writer \
               top/sample_control top/trigger_output top/write_crossbar
GRADE_UNITS = top/register_file top/sequencer top/snowpack_trg_100
export VERILOG_FILES = $(foreach unit,$(FROZEN_UNITS),$(PROJECT_ROOT)/rtl/$(unit).v) \
                       $(foreach unit,$(GRADE_UNITS),$(PROJECT_ROOT)/rtl_100/$(unit).v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl/common

# Macros
# The partition's views come from its own flow. The SRAM's Liberty and LEF are
# run-time copies, written again whenever their recipe changes. The Liberty
# holds every SRAM input to SRAM_PIN_SLEW at the pin, the view's own default
# limit, in place of the 0.04 ns on its address and mask pins, which no cell
# meets and which stops repair at the slow corner. The LEF gets a gate area on
# each input, so the router protects them.
PARTITION_VIEWS ?= $(or $(BUILD),$(PROJECT_ROOT)/build)/trg_channel_100/abstract
PARTITION_GDS ?= $(or $(BUILD),$(PROJECT_ROOT)/build)/trg_channel_100/final/trg_channel_100.gds
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_PIN_SLEW = 0.5
VIEW_DIR = $(or $(BUILD),$(PROJECT_ROOT)/build)/snowpack_trg_100/views
SRAM_LIB = $(VIEW_DIR)/$(SRAM_NAME).lib
SRAM_LEF = $(VIEW_DIR)/$(SRAM_NAME).lef
$(shell mkdir -p $(VIEW_DIR) && \
  sed -e '/max_transition *: *0\.04 *;/d' \
      -e '/direction *: *input *;/a\        max_transition : $(SRAM_PIN_SLEW) ;' \
      $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib > $(SRAM_LIB).$$$$ && \
  { cmp -s $(SRAM_LIB).$$$$ $(SRAM_LIB) && rm $(SRAM_LIB).$$$$ || mv $(SRAM_LIB).$$$$ $(SRAM_LIB); } && \
  sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(SRAM_DIR)/lef/$(SRAM_NAME).lef > $(SRAM_LEF).$$$$ && \
  { cmp -s $(SRAM_LEF).$$$$ $(SRAM_LEF) && rm $(SRAM_LEF).$$$$ || mv $(SRAM_LEF).$$$$ $(SRAM_LEF); })
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/trg_channel_100.lef $(SRAM_LEF)
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/trg_channel_100_typical.lib $(SRAM_LIB)
export ADDITIONAL_GDS = $(PARTITION_GDS) $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Constraints
# The flow times func with scan_en and test_mode left free (SDC_MODE flow).
export SDC_FILE = $(LEVEL_DIR)/func.sdc
export LEVEL_SDC = $(SDC_FILE)
export SDC_MODE = flow
export SDC_MODES = func shift flow

# Corners
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
                        $(PARTITION_VIEWS)/trg_channel_100_slow.lib $(SRAM_LIB)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
                        $(PARTITION_VIEWS)/trg_channel_100_fast.lib $(SRAM_LIB)
export SYNTH_LIB = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
                        sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
export SYNTH_KEEP_CELLS = sky130_fd_sc_hd__sdlclkp* sky130_fd_sc_hd__conb_1

# Floorplan
# The die is sized from the bank array and the partition stack. Its height is
# the bank column with its channels, and its width the stack, the spine, two
# bank columns with their gap and the east strip. floorplan.tcl places the
# macros and every pin from these areas, and prints each channel and strip;
# as a footprint script it makes the flow skip its own pin placement.
export DIE_AREA = 0 0 2619.32 2021.76
export CORE_AREA = 10.12 10.88 2609.12 2010.08
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl
export MACRO_PLACE_HALO = 5 5

# The first MOUTH_DEPTH um of each row channel next to the spine is kept for
# wires. With the slew limit at 1.0 ns the banks' write registers gather at the
# read channel's west mouth, and their long nets to the far banks take its
# horizontal tracks there; 120 um in place of 80 took the global route's
# overflow from 27 tracks to 8 (run record snowpack_trg_09_slew_limit).
export MOUTH_DEPTH = 120
export MOUTH_APRON = 30
export CROSSBAR_REGION = 0
export TAPCELL_TCL = $(LEVEL_DIR)/tapcell.tcl

export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Scan
# Chains 0 to 7 pass through the partitions in the RTL, so the top's own
# registers start at chain 8. Each partition chain runs on through the top's
# clk_sample registers nearest the partition's scan pins, so that all ten
# clk_sample chains are about as long; the partition's table gives the
# lengths inside it.
export SCAN_CHAINS = clk_sample:2 clk_reg:1
export SCAN_FIRST_CHAIN = 8
export SCAN_BLOCK_TABLE = $(or $(BUILD),$(PROJECT_ROOT)/build)/trg_channel_100/final/trg_channel_100_scan_chains.csv
export SCAN_ENABLE = scan_en
export SCAN_BUFFER = sky130_fd_sc_hd__buf_4

# One-clock loops whose placed slack the path class report gives
LOOP_REGISTERS = b_count=u_sequencer.looking*,u_sequencer.counting*,u_sequencer.count_left* \
                 holdoff=u_sequencer.holdoff_* \
                 delay=u_sequencer.waiting*,u_sequencer.delay_left*,u_sequencer.delay_lane*

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/tie_padding.tcl
export TIE_PADDING_CELLS = sky130_fd_sc_hd__conb_1

# Clock tree
# Port budgets follow the tree, so the constraints are read again once it is
# built, and timing is repaired there. Unbounded, the tree builder spent skew
# on data paths and hung four or five registers on each leaf; bounded at
# 0.3 ns, it builds a balanced tree with about 40% fewer cells (run record
# snowpack_trg_10_capture_clock_tree).
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SKEW_LIMIT = 0.3
export PRE_CTS_TCL = $(FLOW_COMMON)/tie_padding.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# The hook first orders each stretch of SCAN_REORDER_WINDOW registers of a
# chain again, keeping hops on one clock leaf where it can, since hold repair
# pads scan hops between two leaves (run record snowpack_trg_100_02_scan_hold).
export SCAN_REORDER_WINDOW = 64
export HOLD_SLACK_MARGIN = 0.15

# The hook moves each channel's capture gate up the tree until the capture
# registers' hold slack reaches the margin above and this guard, in place of
# hold cells on every record bit (run record snowpack_trg_10_capture_clock_tree).
# A move stops before the capture registers take the clock more than
# CAPTURE_EARLY_LIMIT ahead of the mean register at ss: some of them end scan
# chains, and sign-off holds registers on port paths within 0.5 ns of it.
export CAPTURE_HOLD_GUARD = 0.25
export CAPTURE_EARLY_LIMIT = 0.35

# Spare cells
# As in the partition, with the specification's 200 um. No spare stands in
# the channels between partitions, nor in the read channel's west stretch,
# where global routing overflows (SPARE_KEEPOUT, x1 y1 x2 y2 in um). The
# tops' spare script keeps a site free between a spare and a blockage, since
# a spare tie's padding may not reach into one.
export SPARE_SCRIPT = $(FLOW_COMMON)/spare_cells_top.tcl
export SPARE_RADIUS = 160
export SPARE_SHARE = 1.5
export SPARE_CHANNEL_MASTERS = trg_channel_100
export SPARE_KEEPOUT = 1040 966.8 1320 1053.96

# Global route
# The hook lowers the routing reserve on met2 to met4 and buffers bare
# inputs. The partitions protect their own inputs, each with a diode at its
# pin that the partition's abstract declares. Antennas are repaired
# after global route with a 30% margin on the ratios, in place of the stock
# pass, because the detailed routes run longer than the guides.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30

# Detailed route
# The hook repairs slews and loads on the extracted routes and routes again,
# then sizes up every driver whose loads see over 90% of the slew limit on a
# clock net or 70% on a signal net, since timing repair leaves clock nets and
# hold buffers alone.
export ROUTED_REPAIR_TCL = $(PROJECT_ROOT)/tools/post_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/post_detail_route.tcl
export CLOCK_SLEW_SHARE = 0.9
export SIGNAL_SLEW_SHARE = 0.7

# Fill
# No metal fill, because the kit's fill rules also fill met5, which carries
# the straps over the partitions and banks.
export USE_FILL = 0
