kind = "block"
kit = "ihp-sg13g2"

# 130 MHz speed grade of the final function (base, shower veto and revision 3 change)
# ceiling: twice the planned 34,000 placed cells (31,500 and 8% for the shower veto), because synthesis settings alone move the count by half
cells = 68000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# crossings and asynchronous inputs bounded within one core_clk period less its setup uncertainty
max_delay_ns = 7.0

# functional clocks: core_clk at 130 MHz, link_clk at 100 MHz as in the 115 MHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.692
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

# the outline of the 115 MHz grade: the L drawn at 50% utilization on the base netlist,
# 2196.48 x 2211.30 um as a bounding box
[[goal]]
figure = "die_area_um2"
max = 4857077
