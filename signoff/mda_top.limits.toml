# Subsystem top: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = "s_bin*"
modes = ["func"]
input_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_throughput_mbins_s"
min = 460.0

# Die outline from the lane outlines at 52% utilization, fixed at RTL freeze: 4,968.96 x 1,666.98 um.
[[goal]]
figure = "die_area_um2"
max = 8283200.0
