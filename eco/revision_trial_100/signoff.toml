# Trial of a metal-only change on the top of the 100 MHz grade
include = "signoff/snowpack_trg_100.limits.toml"
design = "designs/snowpack_trg_100.json"
patience = 4

[files]
def = "build/snowpack_trg_100/eco/revision_trial_100/snowpack_trg_100.def"
gds = "build/snowpack_trg_100/eco/revision_trial_100/snowpack_trg_100.gds"

# Revision field from 1 to 2, in metal alone
# The trial moves two bits of the metal revision field between the HI and LO
# outputs of their own tie cells. Only the frozen check is run on it, and
# make eco-trial-100 holds the four cell counts below to 0: the grade's RTL
# reads revision 1, so the trial's layout is not a release and has no
# sources of its own.
[frozen]
start = "build/snowpack_trg_100/final/snowpack_trg_100.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["met5", "via4"]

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
sdc = ["flow/snowpack_trg_100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/snowpack_trg_100/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/snowpack_trg_100/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "trg_channel_100"
lef = "build/trg_channel_100/abstract/trg_channel_100.lef"
gds = "build/trg_channel_100/final/trg_channel_100.gds"
lib = { slow = "build/trg_channel_100/abstract/trg_channel_100_slow.lib", fast = "build/trg_channel_100/abstract/trg_channel_100_fast.lib", typical = "build/trg_channel_100/abstract/trg_channel_100_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = ["smp*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["trig_*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rd_*"]
modes = ["shift"]
input_ns = [0.0, 4.48]
output_ns = [0.0, 4.48]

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
workload = "test=workload,period_ns=10"
