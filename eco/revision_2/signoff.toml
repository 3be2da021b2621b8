# Top level sign-off of metal revision 2
include = "signoff/snowpack_trg.limits.toml"
design = "build/eco_src/revision_2/designs/snowpack_trg.json"
patience = 4

[files]
synth = "build/snowpack_trg/eco/revision_2/synth/snowpack_trg.v"
def = "build/snowpack_trg/eco/revision_2/snowpack_trg.def"
gds = "build/snowpack_trg/eco/revision_2/snowpack_trg.gds"

# Metal-only change on the frozen layout
# The start is the frozen level's final DEF, since the sign-off tools can't
# read the layout tool's database. Cells, fill, pins, outline, ports and the
# clock tree stay as built, and so do met5 and via4, which carry only the
# grid. Signal wires and vias from the li1 contacts up to met4 change where
# the router joins the spare cells and the revision bits to their new nets.
[frozen]
start = "build/snowpack_trg/final/snowpack_trg.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["met5", "via4"]
except = ["spare_c46_flop"]
reason = "revision 2 makes POP_EMPTY from spare cells in metal alone; the spare flop spare_c46_flop is the one new sink of the clock tree, as its CLK pin joins the ungated clk_reg net clknet_leaf_6_clk_reg that clocks ERROR"

# The ECO's own targets: metal alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["flow/snowpack_trg/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/snowpack_trg/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/snowpack_trg/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "trg_channel"
lef = "build/trg_channel/abstract/trg_channel.lef"
gds = "build/trg_channel/final/trg_channel.gds"
lib = { slow = "build/trg_channel/abstract/trg_channel_slow.lib", fast = "build/trg_channel/abstract/trg_channel_fast.lib", typical = "build/trg_channel/abstract/trg_channel_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = ["smp*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["banks*.u_bank.u_sram/addr0*", "banks*.u_bank.u_sram/addr1*", "banks*.u_bank.u_sram/wmask0*"]
reason = "the SRAM's typical view sets 0.04 ns on its address and mask pins, which no cell of the kit meets; they are held to the constraints' limit"

# Crossings between clk_sample and clk_reg, as the specification's section on
# resets and crossings lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_record_fifo.offer_toggle", "u_register_file.arm_line", "u_register_file.pop_toggle", "u_register_file.register_alive", "u_sample_control.arm_ack", "u_sample_control.arm_refused", "u_sample_control.armed", "u_sample_control.resume_done"]
reason = "arm request and acknowledge, refusal, pop and offer toggles, status bits and each side's reset indication, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_sample_reset_sync.first_stage", "u_sample_reset_sync.second_stage"]
reason = "the sample reset is asserted at any time and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_register_reset_sync.first_stage", "u_register_reset_sync.second_stage"]
reason = "the register reset is asserted at any time and released through its two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.trigger_setting", "u_register_file.b_param_setting", "u_register_file.holdoff_setting", "u_register_file.bank_map_setting", "u_register_file.pre_setting", "u_register_file.post_setting", "u_register_file.levels_setting", "u_register_file.qualifier_setting", "u_register_file.widths_setting"]
reason = "quasi-static settings, stable from the arm request until the disarm is acknowledged; the sample side loads them after the synchronized arm request"

[[crossing]]
scheme = "qualified"
from = ["u_record_fifo.offer_record"]
to = ["u_register_file.record_copy"]
reason = "the offered record holds while it is offered; the register side copies it after the synchronized offer toggle"

[power]
workload = "test=workload"
