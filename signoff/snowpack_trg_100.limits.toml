# Top level of the 100 MHz grade: the specification's limits
kind = "block"
kit = "sky130hd"
# Ceiling on synthesized cells: twice the estimate of 12,000 for the top
cells = 24000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 6 mW a bank at 80 MHz, scaled with the sample clock
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.5

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 10.0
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

# Port budgets on clk_sample keep their share of the period (40%, 50%, 44.8%);
# the register port keeps the register clock's budget
[[timing.port]]
name = ["smp*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["trig_*"]
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["rd_*"]
modes = ["func"]
input_ns = [0.0, 4.48]
output_ns = [0.0, 4.48]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# 16 samples a clock at 100 MHz, decimated by two: 800 MS/s a channel
[[goal]]
figure = "bench_record_msps"
min = 800

[[goal]]
figure = "bench_max_read_latency_clocks"
max = 6

# The outline of the 80 MHz grade, which the package cavity fixes
[[goal]]
figure = "die_area_um2"
max = 5300000
