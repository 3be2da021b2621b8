# Top level sign-off
include = "signoff/snowpack_trg.limits.toml"
design = "designs/snowpack_trg.json"
patience = 4

[files]
synth = "build/snowpack_trg/results/sky130hd/snowpack_trg/base/1_2_yosys.v"
def = "build/snowpack_trg/final/snowpack_trg.def"
gds = "build/snowpack_trg/final/snowpack_trg.gds"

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
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name = ["banks*.u_bank.u_sram/addr0*", "banks*.u_bank.u_sram/addr1*", "banks*.u_bank.u_sram/wmask0*"]
reason = "the SRAM's typical view sets 0.04 ns on its address and mask pins, which no cell of the kit meets; they are held to the constraints' limit"

[power]
workload = "test=workload"
