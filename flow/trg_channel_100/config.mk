# Channel partition flow settings, 100 MHz grade

LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
export FLOW_COMMON := $(PROJECT_ROOT)/flow/common

# Design
# The grade's units come from rtl_100 and the rest from the frozen folders,
# named one by one, since the 80 MHz flows read those folders whole.
export DESIGN_NAME = trg_channel_100
export DESIGN_NICKNAME = trg_channel_100
export PLATFORM = sky130hd
FROZEN_UNITS = common/bank_ram common/clock_gate common/sync_cell \
               channel/channel_config channel/decimator channel/divider_step \
               channel/event_prefix channel/event_reduce channel/highest_lane channel/interpolator \
               channel/pulse_width channel/qualifier channel/reset_retime channel/sample_delay
GRADE_UNITS = channel/carried_state channel/lane_events channel/level_compare channel/trg_channel_100
export VERILOG_FILES = $(foreach unit,$(FROZEN_UNITS),$(PROJECT_ROOT)/rtl/$(unit).v) \
                       $(foreach unit,$(GRADE_UNITS),$(PROJECT_ROOT)/rtl_100/$(unit).v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl/common

# Constraints
# The flow times func with scan_en and test_mode left free (SDC_MODE flow).
export SDC_FILE = $(LEVEL_DIR)/trg_channel_100.sdc
export LEVEL_SDC = $(SDC_FILE)
export SDC_MODE = flow
export SDC_MODES = func shift flow

# Corners
KIT_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export SYNTH_LIB = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_DONT_USE = sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow* \
                        sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
export SYNTH_KEEP_CELLS = sky130_fd_sc_hd__sdlclkp*

# Floorplan
# The core holds the routed partition's standard cells at 52% and the die is
# 2:1, as derived in the specification's floorplan section. The outline stays
# fixed for the top.
export DIE_AREA = 0 0 582.08 291.04
export CORE_AREA = 3.68 2.72 577.76 288.32
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Scan
export SCAN_CHAINS = clk_sample:2
export SCAN_FIRST_CHAIN = 0
export SCAN_ENABLE = scan_en
export SCAN_BUFFER = sky130_fd_sc_hd__buf_4

# Equivalence
# Each proof holds test_mode at one value, because the reset bypass mux can
# pulse a clear while test_mode switches. The tester holds it static, and the
# two proofs cover both values.
export EQUIVALENCE_CLOCKS = clk_sample
export EQUIVALENCE_CONSTANTS = scan_en=0,test_mode=0 scan_en=0,test_mode=1

# One-clock loops whose placed slack the path class report gives
LOOP_REGISTERS = carried_state=u_state.started*,u_state.state_a*,u_state.state_b*,u_state.runt_state*,u_state.distance*

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_COMMON)/tie_padding.tcl
export TIE_PADDING_CELLS = sky130_fd_sc_hd__conb_1

# Clock tree
# Port budgets follow the tree, so the constraints are read again once it is
# built, and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/tie_padding.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# Spare cells
# Clusters of spare gates and a spare scan flop are made in the free sites
# left after the clock tree and its repair, at the start of global routing
# (SPARE_SCRIPT, sourced by the global route hook), with every logic cell
# within SPARE_RADIUS um of one. Made earlier, they moved the clock tree and
# with it the partition's boundary timing. The radius and share leave room
# below the specification's 100 um and 1%, since later steps add cells.
export SPARE_SCRIPT = $(FLOW_COMMON)/spare_cells.tcl
export SPARE_RADIUS = 80
export SPARE_SHARE = 1.5

# Global route
# The first hook puts two diodes at every input pin. The second repairs antennas
# with a 30% margin on the ratios, because the detailed routes run longer
# than the guides. It replaces the stock pass, which repairs only up to the
# limit.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export INPUT_DIODES = 2
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 30

# Detailed route and fill
# No metal fill, because the kit's fill rules also fill met5, which the top
# keeps for the straps that cross the partition.
export USE_FILL = 0
