# Tone-channel partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                   # twice the planned 17,000

[limits]
ir_drop_pct = 1.5               # half of 3% per rail; the levels' drops add

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# hold 50 ps, setup 3% of each period
[[timing.clock]]
name = "clk_core"
modes = ["hr"]
period_ns = 8.680
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_core"
modes = ["lr"]
period_ns = 16.000
uncertainty_ns = [0.05, 0.480]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.000
uncertainty_ns = [0.05, 1.200]

# outline of the partition at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 1535400
