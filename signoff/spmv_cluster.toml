include = "signoff/spmv_cluster.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/spmv_cluster/synth.v"
def = "build/spmv_cluster/final/spmv_cluster.def"
gds = "build/spmv_cluster/final/spmv_cluster.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_cluster.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# the routed tile's own views
[[macro]]
name = "spmv_tile"
lef = "build/spmv_tile/final/spmv_tile.lef"
gds = "build/spmv_tile/final/spmv_tile.gds"
lib = { slow = "build/spmv_tile/final/spmv_tile_slow.lib", typical = "build/spmv_tile/final/spmv_tile_typical.lib", fast = "build/spmv_tile/final/spmv_tile_fast.lib" }

# scan ports, 20% of the core clock period outside in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# resets and test_mode; the resets are bounded by a maximum delay to their synchronizers
[[timing.port]]
name = "*"
input_ns = [0, 0]
output_ns = [0, 0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the four top chains are stitched by location after the first placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pin, taken through u_core_rst_sync in core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pin, taken through u_cfg_rst_sync in cfg_clk"

# the die's bumps: 16 um pads at a 50 um pitch for each rail, fed as points on the M9
# strap of the rail under each pad
[power]
sources.VDD = [
  ["M9", 9.28, 18.0], ["M9", 9.28, 25.0], ["M9", 9.28, 32.0], ["M9", 9.28, 68.0], ["M9", 9.28, 75.0], ["M9", 9.28, 82.0],
  ["M9", 9.28, 118.0], ["M9", 9.28, 125.0], ["M9", 9.28, 132.0], ["M9", 9.28, 168.0], ["M9", 9.28, 175.0], ["M9", 9.28, 182.0],
  ["M9", 9.28, 218.0], ["M9", 9.28, 225.0], ["M9", 9.28, 232.0], ["M9", 9.28, 268.0], ["M9", 9.28, 275.0], ["M9", 9.28, 282.0],
  ["M9", 59.28, 18.0], ["M9", 59.28, 25.0], ["M9", 59.28, 32.0], ["M9", 59.28, 68.0], ["M9", 59.28, 75.0], ["M9", 59.28, 82.0],
  ["M9", 59.28, 118.0], ["M9", 59.28, 125.0], ["M9", 59.28, 132.0], ["M9", 59.28, 168.0], ["M9", 59.28, 175.0], ["M9", 59.28, 182.0],
  ["M9", 59.28, 218.0], ["M9", 59.28, 225.0], ["M9", 59.28, 232.0], ["M9", 59.28, 268.0], ["M9", 59.28, 275.0], ["M9", 59.28, 282.0],
  ["M9", 109.28, 18.0], ["M9", 109.28, 25.0], ["M9", 109.28, 32.0], ["M9", 109.28, 68.0], ["M9", 109.28, 75.0], ["M9", 109.28, 82.0],
  ["M9", 109.28, 118.0], ["M9", 109.28, 125.0], ["M9", 109.28, 132.0], ["M9", 109.28, 168.0], ["M9", 109.28, 175.0], ["M9", 109.28, 182.0],
  ["M9", 109.28, 218.0], ["M9", 109.28, 225.0], ["M9", 109.28, 232.0], ["M9", 109.28, 268.0], ["M9", 109.28, 275.0], ["M9", 109.28, 282.0],
  ["M9", 159.28, 18.0], ["M9", 159.28, 25.0], ["M9", 159.28, 32.0], ["M9", 159.28, 68.0], ["M9", 159.28, 75.0], ["M9", 159.28, 82.0],
  ["M9", 159.28, 118.0], ["M9", 159.28, 125.0], ["M9", 159.28, 132.0], ["M9", 159.28, 168.0], ["M9", 159.28, 175.0], ["M9", 159.28, 182.0],
  ["M9", 159.28, 218.0], ["M9", 159.28, 225.0], ["M9", 159.28, 232.0], ["M9", 159.28, 268.0], ["M9", 159.28, 275.0], ["M9", 159.28, 282.0],
  ["M9", 209.28, 18.0], ["M9", 209.28, 25.0], ["M9", 209.28, 32.0], ["M9", 209.28, 68.0], ["M9", 209.28, 75.0], ["M9", 209.28, 82.0],
  ["M9", 209.28, 118.0], ["M9", 209.28, 125.0], ["M9", 209.28, 132.0], ["M9", 209.28, 168.0], ["M9", 209.28, 175.0], ["M9", 209.28, 182.0],
  ["M9", 209.28, 218.0], ["M9", 209.28, 225.0], ["M9", 209.28, 232.0], ["M9", 209.28, 268.0], ["M9", 209.28, 275.0], ["M9", 209.28, 282.0],
  ["M9", 259.28, 18.0], ["M9", 259.28, 25.0], ["M9", 259.28, 32.0], ["M9", 259.28, 68.0], ["M9", 259.28, 75.0], ["M9", 259.28, 82.0],
  ["M9", 259.28, 118.0], ["M9", 259.28, 125.0], ["M9", 259.28, 132.0], ["M9", 259.28, 168.0], ["M9", 259.28, 175.0], ["M9", 259.28, 182.0],
  ["M9", 259.28, 218.0], ["M9", 259.28, 225.0], ["M9", 259.28, 232.0], ["M9", 259.28, 268.0], ["M9", 259.28, 275.0], ["M9", 259.28, 282.0],
  ["M9", 309.28, 18.0], ["M9", 309.28, 25.0], ["M9", 309.28, 32.0], ["M9", 309.28, 68.0], ["M9", 309.28, 75.0], ["M9", 309.28, 82.0],
  ["M9", 309.28, 118.0], ["M9", 309.28, 125.0], ["M9", 309.28, 132.0], ["M9", 309.28, 168.0], ["M9", 309.28, 175.0], ["M9", 309.28, 182.0],
  ["M9", 309.28, 218.0], ["M9", 309.28, 225.0], ["M9", 309.28, 232.0], ["M9", 309.28, 268.0], ["M9", 309.28, 275.0], ["M9", 309.28, 282.0],
  ["M9", 359.28, 18.0], ["M9", 359.28, 25.0], ["M9", 359.28, 32.0], ["M9", 359.28, 68.0], ["M9", 359.28, 75.0], ["M9", 359.28, 82.0],
  ["M9", 359.28, 118.0], ["M9", 359.28, 125.0], ["M9", 359.28, 132.0], ["M9", 359.28, 168.0], ["M9", 359.28, 175.0], ["M9", 359.28, 182.0],
  ["M9", 359.28, 218.0], ["M9", 359.28, 225.0], ["M9", 359.28, 232.0], ["M9", 359.28, 268.0], ["M9", 359.28, 275.0], ["M9", 359.28, 282.0],
]
sources.VSS = [
  ["M9", 31.08, 43.0], ["M9", 31.08, 50.0], ["M9", 31.08, 57.0], ["M9", 31.08, 93.0], ["M9", 31.08, 100.0], ["M9", 31.08, 107.0],
  ["M9", 31.08, 143.0], ["M9", 31.08, 150.0], ["M9", 31.08, 157.0], ["M9", 31.08, 193.0], ["M9", 31.08, 200.0], ["M9", 31.08, 207.0],
  ["M9", 31.08, 243.0], ["M9", 31.08, 250.0], ["M9", 31.08, 257.0], ["M9", 31.08, 293.0], ["M9", 31.08, 300.0], ["M9", 31.08, 307.0],
  ["M9", 81.08, 43.0], ["M9", 81.08, 50.0], ["M9", 81.08, 57.0], ["M9", 81.08, 93.0], ["M9", 81.08, 100.0], ["M9", 81.08, 107.0],
  ["M9", 81.08, 143.0], ["M9", 81.08, 150.0], ["M9", 81.08, 157.0], ["M9", 81.08, 193.0], ["M9", 81.08, 200.0], ["M9", 81.08, 207.0],
  ["M9", 81.08, 243.0], ["M9", 81.08, 250.0], ["M9", 81.08, 257.0], ["M9", 81.08, 293.0], ["M9", 81.08, 300.0], ["M9", 81.08, 307.0],
  ["M9", 131.08, 43.0], ["M9", 131.08, 50.0], ["M9", 131.08, 57.0], ["M9", 131.08, 93.0], ["M9", 131.08, 100.0], ["M9", 131.08, 107.0],
  ["M9", 131.08, 143.0], ["M9", 131.08, 150.0], ["M9", 131.08, 157.0], ["M9", 131.08, 193.0], ["M9", 131.08, 200.0], ["M9", 131.08, 207.0],
  ["M9", 131.08, 243.0], ["M9", 131.08, 250.0], ["M9", 131.08, 257.0], ["M9", 131.08, 293.0], ["M9", 131.08, 300.0], ["M9", 131.08, 307.0],
  ["M9", 181.08, 43.0], ["M9", 181.08, 50.0], ["M9", 181.08, 57.0], ["M9", 181.08, 93.0], ["M9", 181.08, 100.0], ["M9", 181.08, 107.0],
  ["M9", 181.08, 143.0], ["M9", 181.08, 150.0], ["M9", 181.08, 157.0], ["M9", 181.08, 193.0], ["M9", 181.08, 200.0], ["M9", 181.08, 207.0],
  ["M9", 181.08, 243.0], ["M9", 181.08, 250.0], ["M9", 181.08, 257.0], ["M9", 181.08, 293.0], ["M9", 181.08, 300.0], ["M9", 181.08, 307.0],
  ["M9", 231.08, 43.0], ["M9", 231.08, 50.0], ["M9", 231.08, 57.0], ["M9", 231.08, 93.0], ["M9", 231.08, 100.0], ["M9", 231.08, 107.0],
  ["M9", 231.08, 143.0], ["M9", 231.08, 150.0], ["M9", 231.08, 157.0], ["M9", 231.08, 193.0], ["M9", 231.08, 200.0], ["M9", 231.08, 207.0],
  ["M9", 231.08, 243.0], ["M9", 231.08, 250.0], ["M9", 231.08, 257.0], ["M9", 231.08, 293.0], ["M9", 231.08, 300.0], ["M9", 231.08, 307.0],
  ["M9", 281.08, 43.0], ["M9", 281.08, 50.0], ["M9", 281.08, 57.0], ["M9", 281.08, 93.0], ["M9", 281.08, 100.0], ["M9", 281.08, 107.0],
  ["M9", 281.08, 143.0], ["M9", 281.08, 150.0], ["M9", 281.08, 157.0], ["M9", 281.08, 193.0], ["M9", 281.08, 200.0], ["M9", 281.08, 207.0],
  ["M9", 281.08, 243.0], ["M9", 281.08, 250.0], ["M9", 281.08, 257.0], ["M9", 281.08, 293.0], ["M9", 281.08, 300.0], ["M9", 281.08, 307.0],
  ["M9", 331.08, 43.0], ["M9", 331.08, 50.0], ["M9", 331.08, 57.0], ["M9", 331.08, 93.0], ["M9", 331.08, 100.0], ["M9", 331.08, 107.0],
  ["M9", 331.08, 143.0], ["M9", 331.08, 150.0], ["M9", 331.08, 157.0], ["M9", 331.08, 193.0], ["M9", 331.08, 200.0], ["M9", 331.08, 207.0],
  ["M9", 331.08, 243.0], ["M9", 331.08, 250.0], ["M9", 331.08, 257.0], ["M9", 331.08, 293.0], ["M9", 331.08, 300.0], ["M9", 331.08, 307.0],
  ["M9", 381.08, 43.0], ["M9", 381.08, 50.0], ["M9", 381.08, 57.0], ["M9", 381.08, 93.0], ["M9", 381.08, 100.0], ["M9", 381.08, 107.0],
  ["M9", 381.08, 143.0], ["M9", 381.08, 150.0], ["M9", 381.08, 157.0], ["M9", 381.08, 193.0], ["M9", 381.08, 200.0], ["M9", 381.08, 207.0],
  ["M9", 381.08, 243.0], ["M9", 381.08, 250.0], ["M9", 381.08, 257.0], ["M9", 381.08, 293.0], ["M9", 381.08, 300.0], ["M9", 381.08, 307.0],
]
