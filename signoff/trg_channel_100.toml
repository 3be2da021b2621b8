# Channel partition sign-off, 100 MHz grade
include = "signoff/trg_channel_100.limits.toml"
design = "designs/trg_channel_100.json"
patience = 3

[files]
synth = "build/trg_channel_100/synth/trg_channel_100.v"
def = "build/trg_channel_100/final/trg_channel_100.def"
gds = "build/trg_channel_100/final/trg_channel_100.gds"

[[mode]]
name = "func"
sdc = ["flow/trg_channel_100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/trg_channel_100/shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = ["sel_*", "cfg_*", "run"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["smp*"]
input_ns = [0.0, 5.0]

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
workload = "test=workload,period_ns=10"
