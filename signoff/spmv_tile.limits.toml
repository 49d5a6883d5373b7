kind = "block"
kit = "asap7"

# planned size about 23,000 cells
cells = 23000

# the 3% per rail is shared with spmv_cluster (2.2%)
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 58% utilization, aspect 1.6:1
[[goal]]
figure = "die_area_um2"
max = 6800
