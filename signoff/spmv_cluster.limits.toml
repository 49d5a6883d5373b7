kind = "block"
kit = "asap7"

# planned size about 18,000 cells of its own
cells = 18000

# the 3% per rail is shared with spmv_tile (0.8%)
[limits]
ir_drop_pct = 2.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.5
fakeram_256x128 = 6.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.352
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# NoC AXI4 read master, router one hop away
[[timing.port]]
name = "rd_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# NoC AXI4 write master
[[timing.port]]
name = "wr_axi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AXI4-Lite configuration slave on cfg_clk
[[timing.port]]
name = "cfg_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained workload, eight tiles, rows of four or more nonzeros, no bank conflicts
[[goal]]
figure = "bench_nnz_per_kcycle"
min = 7600

# outline at RTL freeze: standard cells, SRAMs and tiles at 53% of the core
[[goal]]
figure = "die_area_um2"
max = 156000
