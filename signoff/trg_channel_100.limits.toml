# Channel partition of the 100 MHz grade: the specification's limits
kind = "block"
kit = "sky130hd"
# Ceiling on synthesized cells: twice the estimate of 16,000 a partition
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# The outline of the 80 MHz grade, 2:1, which the top's floorplan keeps
[[goal]]
figure = "die_area_um2"
min = 166000
max = 170000
