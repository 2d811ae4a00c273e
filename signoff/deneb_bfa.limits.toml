# Deneb-BFA block: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                   # twice the planned 14,000

[limits]
ir_drop_pct = 1.5               # half of 3% per rail; the levels' drops add

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0              # crossings and asynchronous inputs

# hold 50 ps, setup 3% of each period
[[timing.clock]]
name = "clk_hr"
period_ns = 8.680
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_lr"
period_ns = 16.000
uncertainty_ns = [0.05, 0.480]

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

[[timing.clock]]
name = "clk_sys"
modes = ["hr", "lr"]
period_ns = 8.000
uncertainty_ns = [0.05, 0.240]

[[timing.clock]]
name = "clk_sys"
modes = ["shift"]
period_ns = 40.000
uncertainty_ns = [0.05, 1.200]

[[timing.clock]]
name = "ring_clk"
period_ns = 40.000
uncertainty_ns = [0.05, 1.200]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.000
uncertainty_ns = [0.05, 1.200]

[[timing.port]]
name = "adc_*"
modes = ["hr"]
input_ns = [0.5, 3.9]
against = "mean"

[[timing.port]]
name = "adc_*"
modes = ["lr"]
input_ns = [0.5, 7.2]
against = "mean"

[[timing.port]]
name = ["res_tdata*", "res_tvalid", "res_tlast"]
modes = ["hr", "lr"]
output_ns = [0.0, 4.0]
against = "mean"

[[timing.port]]
name = ["ring_si", "ring_shift", "ring_update", "ring_capture", "ring_so"]
modes = ["hr", "lr"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "mean"

# sustained sample rate of the workload run
[[goal]]
figure = "bench_msps_hr"
min = 460.8

[[goal]]
figure = "bench_msps_lr"
min = 250.0

# outline of the 5:1 strip around four partitions at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 10966000
