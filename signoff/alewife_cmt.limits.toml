kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,500 placed cells, because synthesis settings alone move the count by half
cells = 63000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# scan shift at 25 MHz on both clock pins
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["link_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# hit input from the hit finder on the west edge
[[timing.port]]
name = ["hit_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# candidate output to the link macro in the notch
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan, test and reset pins on the south edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10.0

# every port at the tester's shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained throughput of the workload run: one word every 4 cycles
[[goal]]
figure = "bench_cycles_per_word"
max = 4.0

# outline frozen at RTL freeze: the L drawn at 50% utilization on the base netlist,
# 2196.48 x 2211.30 um as a bounding box, shared by both revisions
[[goal]]
figure = "die_area_um2"
max = 4857077
