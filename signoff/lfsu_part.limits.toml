# lfsu_part: one partition, hardened once and placed four times, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# outline at RTL freeze: 56% utilization, 1,456.80 x 1,220.94 um
[[goal]]
figure = "die_area_um2"
max = 1780000
