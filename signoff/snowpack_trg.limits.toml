# Top level: the specification's limits
kind = "block"
kit = "sky130hd"
# Ceiling on synthesized cells: twice the estimate of 12,000 for the top
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_record_msps"
min = 640

[[goal]]
figure = "bench_max_read_latency_clocks"
max = 6

# Outline at 1.3:1, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5300000
