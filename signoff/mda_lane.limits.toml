# Lane partition: the specification's limits. Port budgets are the project's own.
kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Lane outline at 52% utilization, fixed at RTL freeze: 1,840.32 x 782.46 um.
[[goal]]
figure = "die_area_um2"
max = 1440000.0
