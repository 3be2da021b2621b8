# Channel partition sign-off
include = "signoff/trg_channel.limits.toml"
design = "designs/trg_channel.json"
patience = 3

[files]
synth = "build/trg_channel/synth/trg_channel.v"
def = "build/trg_channel/final/trg_channel.def"
gds = "build/trg_channel/final/trg_channel.gds"

[[mode]]
name = "func"
sdc = ["flow/trg_channel/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trg_channel/shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.5]
output_ns = [0.0, 8.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["sel_*", "cfg_*", "run"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["smp*"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 14.0]
output_ns = [0.0, 14.0]

# The top's bench, which tests the partition in place, holds the banks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
