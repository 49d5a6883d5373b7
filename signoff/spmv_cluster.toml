include = "signoff/spmv_cluster.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

# the bench run whose activity gives power: test=workload, test=partial or test=idle
[vars]
power_run = "test=workload"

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

# outputs that the AXI4 profile fixes: one ID, 64-byte read and 32-byte write beats, INCR
# bursts, OKAY responses, and read addresses aligned to the 64-byte beat
[[allow]]
what = "constant_output"
names = ["rd_axi_arid", "rd_axi_arsize", "rd_axi_arburst", "wr_axi_awid", "wr_axi_awsize", "wr_axi_awburst",
  "cfg_axi_bresp", "cfg_axi_rresp",
  "rd_axi_araddr[0]", "rd_axi_araddr[1]", "rd_axi_araddr[2]", "rd_axi_araddr[3]", "rd_axi_araddr[4]", "rd_axi_araddr[5]"]
reason = "one AXI ID, fixed beat sizes, INCR bursts, OKAY responses and 64-byte aligned reads; constant by the interface's definition"

# inputs that the design has no use for: the register interface takes whole words, and with one
# ID the read master counts each burst's beats itself and waits for every B response
[[allow]]
what = "unread_input"
names = ["cfg_axi_awaddr[0]", "cfg_axi_awaddr[1]", "cfg_axi_araddr[0]", "cfg_axi_araddr[1]",
  "rd_axi_rid", "rd_axi_rlast", "wr_axi_bid"]
reason = "32-bit registers are addressed by word; one AXI ID is used, so read IDs and write response IDs carry nothing, and the read master counts the beats of each burst instead of reading rlast"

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

# power over the window that the bench prints for each run: the first to the last y beat of
# a job, or the idle stretch; the die's bumps are 16 um pads at a 50 um pitch for each rail
# over the whole die, each fed as points on the two M9 straps of its rail under the pad
[power]
workload = "$power_run"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
sources.VDD = [
  ["M9", 7.08, 18.0], ["M9", 7.08, 25.0], ["M9", 7.08, 32.0], ["M9", 15.08, 18.0], ["M9", 15.08, 25.0], ["M9", 15.08, 32.0],
  ["M9", 7.08, 68.0], ["M9", 7.08, 75.0], ["M9", 7.08, 82.0], ["M9", 15.08, 68.0], ["M9", 15.08, 75.0], ["M9", 15.08, 82.0],
  ["M9", 7.08, 118.0], ["M9", 7.08, 125.0], ["M9", 7.08, 132.0], ["M9", 15.08, 118.0], ["M9", 15.08, 125.0], ["M9", 15.08, 132.0],
  ["M9", 7.08, 168.0], ["M9", 7.08, 175.0], ["M9", 7.08, 182.0], ["M9", 15.08, 168.0], ["M9", 15.08, 175.0], ["M9", 15.08, 182.0],
  ["M9", 7.08, 218.0], ["M9", 7.08, 225.0], ["M9", 7.08, 232.0], ["M9", 15.08, 218.0], ["M9", 15.08, 225.0], ["M9", 15.08, 232.0],
  ["M9", 7.08, 268.0], ["M9", 7.08, 275.0], ["M9", 7.08, 282.0], ["M9", 15.08, 268.0], ["M9", 15.08, 275.0], ["M9", 15.08, 282.0],
  ["M9", 7.08, 318.0], ["M9", 7.08, 325.0], ["M9", 7.08, 332.0], ["M9", 15.08, 318.0], ["M9", 15.08, 325.0], ["M9", 15.08, 332.0],
  ["M9", 55.08, 18.0], ["M9", 55.08, 25.0], ["M9", 55.08, 32.0], ["M9", 63.08, 18.0], ["M9", 63.08, 25.0], ["M9", 63.08, 32.0],
  ["M9", 55.08, 68.0], ["M9", 55.08, 75.0], ["M9", 55.08, 82.0], ["M9", 63.08, 68.0], ["M9", 63.08, 75.0], ["M9", 63.08, 82.0],
  ["M9", 55.08, 118.0], ["M9", 55.08, 125.0], ["M9", 55.08, 132.0], ["M9", 63.08, 118.0], ["M9", 63.08, 125.0], ["M9", 63.08, 132.0],
  ["M9", 55.08, 168.0], ["M9", 55.08, 175.0], ["M9", 55.08, 182.0], ["M9", 63.08, 168.0], ["M9", 63.08, 175.0], ["M9", 63.08, 182.0],
  ["M9", 55.08, 218.0], ["M9", 55.08, 225.0], ["M9", 55.08, 232.0], ["M9", 63.08, 218.0], ["M9", 63.08, 225.0], ["M9", 63.08, 232.0],
  ["M9", 55.08, 268.0], ["M9", 55.08, 275.0], ["M9", 55.08, 282.0], ["M9", 63.08, 268.0], ["M9", 63.08, 275.0], ["M9", 63.08, 282.0],
  ["M9", 55.08, 318.0], ["M9", 55.08, 325.0], ["M9", 55.08, 332.0], ["M9", 63.08, 318.0], ["M9", 63.08, 325.0], ["M9", 63.08, 332.0],
  ["M9", 103.08, 18.0], ["M9", 103.08, 25.0], ["M9", 103.08, 32.0], ["M9", 111.08, 18.0], ["M9", 111.08, 25.0], ["M9", 111.08, 32.0],
  ["M9", 103.08, 68.0], ["M9", 103.08, 75.0], ["M9", 103.08, 82.0], ["M9", 111.08, 68.0], ["M9", 111.08, 75.0], ["M9", 111.08, 82.0],
  ["M9", 103.08, 118.0], ["M9", 103.08, 125.0], ["M9", 103.08, 132.0], ["M9", 111.08, 118.0], ["M9", 111.08, 125.0], ["M9", 111.08, 132.0],
  ["M9", 103.08, 168.0], ["M9", 103.08, 175.0], ["M9", 103.08, 182.0], ["M9", 111.08, 168.0], ["M9", 111.08, 175.0], ["M9", 111.08, 182.0],
  ["M9", 103.08, 218.0], ["M9", 103.08, 225.0], ["M9", 103.08, 232.0], ["M9", 111.08, 218.0], ["M9", 111.08, 225.0], ["M9", 111.08, 232.0],
  ["M9", 103.08, 268.0], ["M9", 103.08, 275.0], ["M9", 103.08, 282.0], ["M9", 111.08, 268.0], ["M9", 111.08, 275.0], ["M9", 111.08, 282.0],
  ["M9", 103.08, 318.0], ["M9", 103.08, 325.0], ["M9", 103.08, 332.0], ["M9", 111.08, 318.0], ["M9", 111.08, 325.0], ["M9", 111.08, 332.0],
  ["M9", 159.08, 18.0], ["M9", 159.08, 25.0], ["M9", 159.08, 32.0], ["M9", 167.08, 18.0], ["M9", 167.08, 25.0], ["M9", 167.08, 32.0],
  ["M9", 159.08, 68.0], ["M9", 159.08, 75.0], ["M9", 159.08, 82.0], ["M9", 167.08, 68.0], ["M9", 167.08, 75.0], ["M9", 167.08, 82.0],
  ["M9", 159.08, 118.0], ["M9", 159.08, 125.0], ["M9", 159.08, 132.0], ["M9", 167.08, 118.0], ["M9", 167.08, 125.0], ["M9", 167.08, 132.0],
  ["M9", 159.08, 168.0], ["M9", 159.08, 175.0], ["M9", 159.08, 182.0], ["M9", 167.08, 168.0], ["M9", 167.08, 175.0], ["M9", 167.08, 182.0],
  ["M9", 159.08, 218.0], ["M9", 159.08, 225.0], ["M9", 159.08, 232.0], ["M9", 167.08, 218.0], ["M9", 167.08, 225.0], ["M9", 167.08, 232.0],
  ["M9", 159.08, 268.0], ["M9", 159.08, 275.0], ["M9", 159.08, 282.0], ["M9", 167.08, 268.0], ["M9", 167.08, 275.0], ["M9", 167.08, 282.0],
  ["M9", 159.08, 318.0], ["M9", 159.08, 325.0], ["M9", 159.08, 332.0], ["M9", 167.08, 318.0], ["M9", 167.08, 325.0], ["M9", 167.08, 332.0],
  ["M9", 207.08, 18.0], ["M9", 207.08, 25.0], ["M9", 207.08, 32.0], ["M9", 215.08, 18.0], ["M9", 215.08, 25.0], ["M9", 215.08, 32.0],
  ["M9", 207.08, 68.0], ["M9", 207.08, 75.0], ["M9", 207.08, 82.0], ["M9", 215.08, 68.0], ["M9", 215.08, 75.0], ["M9", 215.08, 82.0],
  ["M9", 207.08, 118.0], ["M9", 207.08, 125.0], ["M9", 207.08, 132.0], ["M9", 215.08, 118.0], ["M9", 215.08, 125.0], ["M9", 215.08, 132.0],
  ["M9", 207.08, 168.0], ["M9", 207.08, 175.0], ["M9", 207.08, 182.0], ["M9", 215.08, 168.0], ["M9", 215.08, 175.0], ["M9", 215.08, 182.0],
  ["M9", 207.08, 218.0], ["M9", 207.08, 225.0], ["M9", 207.08, 232.0], ["M9", 215.08, 218.0], ["M9", 215.08, 225.0], ["M9", 215.08, 232.0],
  ["M9", 207.08, 268.0], ["M9", 207.08, 275.0], ["M9", 207.08, 282.0], ["M9", 215.08, 268.0], ["M9", 215.08, 275.0], ["M9", 215.08, 282.0],
  ["M9", 207.08, 318.0], ["M9", 207.08, 325.0], ["M9", 207.08, 332.0], ["M9", 215.08, 318.0], ["M9", 215.08, 325.0], ["M9", 215.08, 332.0],
  ["M9", 255.08, 18.0], ["M9", 255.08, 25.0], ["M9", 255.08, 32.0], ["M9", 263.08, 18.0], ["M9", 263.08, 25.0], ["M9", 263.08, 32.0],
  ["M9", 255.08, 68.0], ["M9", 255.08, 75.0], ["M9", 255.08, 82.0], ["M9", 263.08, 68.0], ["M9", 263.08, 75.0], ["M9", 263.08, 82.0],
  ["M9", 255.08, 118.0], ["M9", 255.08, 125.0], ["M9", 255.08, 132.0], ["M9", 263.08, 118.0], ["M9", 263.08, 125.0], ["M9", 263.08, 132.0],
  ["M9", 255.08, 168.0], ["M9", 255.08, 175.0], ["M9", 255.08, 182.0], ["M9", 263.08, 168.0], ["M9", 263.08, 175.0], ["M9", 263.08, 182.0],
  ["M9", 255.08, 218.0], ["M9", 255.08, 225.0], ["M9", 255.08, 232.0], ["M9", 263.08, 218.0], ["M9", 263.08, 225.0], ["M9", 263.08, 232.0],
  ["M9", 255.08, 268.0], ["M9", 255.08, 275.0], ["M9", 255.08, 282.0], ["M9", 263.08, 268.0], ["M9", 263.08, 275.0], ["M9", 263.08, 282.0],
  ["M9", 255.08, 318.0], ["M9", 255.08, 325.0], ["M9", 255.08, 332.0], ["M9", 263.08, 318.0], ["M9", 263.08, 325.0], ["M9", 263.08, 332.0],
  ["M9", 303.08, 18.0], ["M9", 303.08, 25.0], ["M9", 303.08, 32.0], ["M9", 311.08, 18.0], ["M9", 311.08, 25.0], ["M9", 311.08, 32.0],
  ["M9", 303.08, 68.0], ["M9", 303.08, 75.0], ["M9", 303.08, 82.0], ["M9", 311.08, 68.0], ["M9", 311.08, 75.0], ["M9", 311.08, 82.0],
  ["M9", 303.08, 118.0], ["M9", 303.08, 125.0], ["M9", 303.08, 132.0], ["M9", 311.08, 118.0], ["M9", 311.08, 125.0], ["M9", 311.08, 132.0],
  ["M9", 303.08, 168.0], ["M9", 303.08, 175.0], ["M9", 303.08, 182.0], ["M9", 311.08, 168.0], ["M9", 311.08, 175.0], ["M9", 311.08, 182.0],
  ["M9", 303.08, 218.0], ["M9", 303.08, 225.0], ["M9", 303.08, 232.0], ["M9", 311.08, 218.0], ["M9", 311.08, 225.0], ["M9", 311.08, 232.0],
  ["M9", 303.08, 268.0], ["M9", 303.08, 275.0], ["M9", 303.08, 282.0], ["M9", 311.08, 268.0], ["M9", 311.08, 275.0], ["M9", 311.08, 282.0],
  ["M9", 303.08, 318.0], ["M9", 303.08, 325.0], ["M9", 303.08, 332.0], ["M9", 311.08, 318.0], ["M9", 311.08, 325.0], ["M9", 311.08, 332.0],
  ["M9", 359.08, 18.0], ["M9", 359.08, 25.0], ["M9", 359.08, 32.0], ["M9", 367.08, 18.0], ["M9", 367.08, 25.0], ["M9", 367.08, 32.0],
  ["M9", 359.08, 68.0], ["M9", 359.08, 75.0], ["M9", 359.08, 82.0], ["M9", 367.08, 68.0], ["M9", 367.08, 75.0], ["M9", 367.08, 82.0],
  ["M9", 359.08, 118.0], ["M9", 359.08, 125.0], ["M9", 359.08, 132.0], ["M9", 367.08, 118.0], ["M9", 367.08, 125.0], ["M9", 367.08, 132.0],
  ["M9", 359.08, 168.0], ["M9", 359.08, 175.0], ["M9", 359.08, 182.0], ["M9", 367.08, 168.0], ["M9", 367.08, 175.0], ["M9", 367.08, 182.0],
  ["M9", 359.08, 218.0], ["M9", 359.08, 225.0], ["M9", 359.08, 232.0], ["M9", 367.08, 218.0], ["M9", 367.08, 225.0], ["M9", 367.08, 232.0],
  ["M9", 359.08, 268.0], ["M9", 359.08, 275.0], ["M9", 359.08, 282.0], ["M9", 367.08, 268.0], ["M9", 367.08, 275.0], ["M9", 367.08, 282.0],
  ["M9", 359.08, 318.0], ["M9", 359.08, 325.0], ["M9", 359.08, 332.0], ["M9", 367.08, 318.0], ["M9", 367.08, 325.0], ["M9", 367.08, 332.0],
  ["M9", 407.08, 18.0], ["M9", 407.08, 25.0], ["M9", 407.08, 32.0], ["M9", 415.08, 18.0], ["M9", 415.08, 25.0], ["M9", 415.08, 32.0],
  ["M9", 407.08, 68.0], ["M9", 407.08, 75.0], ["M9", 407.08, 82.0], ["M9", 415.08, 68.0], ["M9", 415.08, 75.0], ["M9", 415.08, 82.0],
  ["M9", 407.08, 118.0], ["M9", 407.08, 125.0], ["M9", 407.08, 132.0], ["M9", 415.08, 118.0], ["M9", 415.08, 125.0], ["M9", 415.08, 132.0],
  ["M9", 407.08, 168.0], ["M9", 407.08, 175.0], ["M9", 407.08, 182.0], ["M9", 415.08, 168.0], ["M9", 415.08, 175.0], ["M9", 415.08, 182.0],
  ["M9", 407.08, 218.0], ["M9", 407.08, 225.0], ["M9", 407.08, 232.0], ["M9", 415.08, 218.0], ["M9", 415.08, 225.0], ["M9", 415.08, 232.0],
  ["M9", 407.08, 268.0], ["M9", 407.08, 275.0], ["M9", 407.08, 282.0], ["M9", 415.08, 268.0], ["M9", 415.08, 275.0], ["M9", 415.08, 282.0],
  ["M9", 407.08, 318.0], ["M9", 407.08, 325.0], ["M9", 407.08, 332.0], ["M9", 415.08, 318.0], ["M9", 415.08, 325.0], ["M9", 415.08, 332.0],
]
sources.VSS = [
  ["M9", 27.08, 43.0], ["M9", 27.08, 50.0], ["M9", 27.08, 57.0], ["M9", 35.08, 43.0], ["M9", 35.08, 50.0], ["M9", 35.08, 57.0],
  ["M9", 27.08, 93.0], ["M9", 27.08, 100.0], ["M9", 27.08, 107.0], ["M9", 35.08, 93.0], ["M9", 35.08, 100.0], ["M9", 35.08, 107.0],
  ["M9", 27.08, 143.0], ["M9", 27.08, 150.0], ["M9", 27.08, 157.0], ["M9", 35.08, 143.0], ["M9", 35.08, 150.0], ["M9", 35.08, 157.0],
  ["M9", 27.08, 193.0], ["M9", 27.08, 200.0], ["M9", 27.08, 207.0], ["M9", 35.08, 193.0], ["M9", 35.08, 200.0], ["M9", 35.08, 207.0],
  ["M9", 27.08, 243.0], ["M9", 27.08, 250.0], ["M9", 27.08, 257.0], ["M9", 35.08, 243.0], ["M9", 35.08, 250.0], ["M9", 35.08, 257.0],
  ["M9", 27.08, 293.0], ["M9", 27.08, 300.0], ["M9", 27.08, 307.0], ["M9", 35.08, 293.0], ["M9", 35.08, 300.0], ["M9", 35.08, 307.0],
  ["M9", 75.08, 43.0], ["M9", 75.08, 50.0], ["M9", 75.08, 57.0], ["M9", 83.08, 43.0], ["M9", 83.08, 50.0], ["M9", 83.08, 57.0],
  ["M9", 75.08, 93.0], ["M9", 75.08, 100.0], ["M9", 75.08, 107.0], ["M9", 83.08, 93.0], ["M9", 83.08, 100.0], ["M9", 83.08, 107.0],
  ["M9", 75.08, 143.0], ["M9", 75.08, 150.0], ["M9", 75.08, 157.0], ["M9", 83.08, 143.0], ["M9", 83.08, 150.0], ["M9", 83.08, 157.0],
  ["M9", 75.08, 193.0], ["M9", 75.08, 200.0], ["M9", 75.08, 207.0], ["M9", 83.08, 193.0], ["M9", 83.08, 200.0], ["M9", 83.08, 207.0],
  ["M9", 75.08, 243.0], ["M9", 75.08, 250.0], ["M9", 75.08, 257.0], ["M9", 83.08, 243.0], ["M9", 83.08, 250.0], ["M9", 83.08, 257.0],
  ["M9", 75.08, 293.0], ["M9", 75.08, 300.0], ["M9", 75.08, 307.0], ["M9", 83.08, 293.0], ["M9", 83.08, 300.0], ["M9", 83.08, 307.0],
  ["M9", 123.08, 43.0], ["M9", 123.08, 50.0], ["M9", 123.08, 57.0], ["M9", 131.08, 43.0], ["M9", 131.08, 50.0], ["M9", 131.08, 57.0],
  ["M9", 123.08, 93.0], ["M9", 123.08, 100.0], ["M9", 123.08, 107.0], ["M9", 131.08, 93.0], ["M9", 131.08, 100.0], ["M9", 131.08, 107.0],
  ["M9", 123.08, 143.0], ["M9", 123.08, 150.0], ["M9", 123.08, 157.0], ["M9", 131.08, 143.0], ["M9", 131.08, 150.0], ["M9", 131.08, 157.0],
  ["M9", 123.08, 193.0], ["M9", 123.08, 200.0], ["M9", 123.08, 207.0], ["M9", 131.08, 193.0], ["M9", 131.08, 200.0], ["M9", 131.08, 207.0],
  ["M9", 123.08, 243.0], ["M9", 123.08, 250.0], ["M9", 123.08, 257.0], ["M9", 131.08, 243.0], ["M9", 131.08, 250.0], ["M9", 131.08, 257.0],
  ["M9", 123.08, 293.0], ["M9", 123.08, 300.0], ["M9", 123.08, 307.0], ["M9", 131.08, 293.0], ["M9", 131.08, 300.0], ["M9", 131.08, 307.0],
  ["M9", 179.08, 43.0], ["M9", 179.08, 50.0], ["M9", 179.08, 57.0], ["M9", 187.08, 43.0], ["M9", 187.08, 50.0], ["M9", 187.08, 57.0],
  ["M9", 179.08, 93.0], ["M9", 179.08, 100.0], ["M9", 179.08, 107.0], ["M9", 187.08, 93.0], ["M9", 187.08, 100.0], ["M9", 187.08, 107.0],
  ["M9", 179.08, 143.0], ["M9", 179.08, 150.0], ["M9", 179.08, 157.0], ["M9", 187.08, 143.0], ["M9", 187.08, 150.0], ["M9", 187.08, 157.0],
  ["M9", 179.08, 193.0], ["M9", 179.08, 200.0], ["M9", 179.08, 207.0], ["M9", 187.08, 193.0], ["M9", 187.08, 200.0], ["M9", 187.08, 207.0],
  ["M9", 179.08, 243.0], ["M9", 179.08, 250.0], ["M9", 179.08, 257.0], ["M9", 187.08, 243.0], ["M9", 187.08, 250.0], ["M9", 187.08, 257.0],
  ["M9", 179.08, 293.0], ["M9", 179.08, 300.0], ["M9", 179.08, 307.0], ["M9", 187.08, 293.0], ["M9", 187.08, 300.0], ["M9", 187.08, 307.0],
  ["M9", 227.08, 43.0], ["M9", 227.08, 50.0], ["M9", 227.08, 57.0], ["M9", 235.08, 43.0], ["M9", 235.08, 50.0], ["M9", 235.08, 57.0],
  ["M9", 227.08, 93.0], ["M9", 227.08, 100.0], ["M9", 227.08, 107.0], ["M9", 235.08, 93.0], ["M9", 235.08, 100.0], ["M9", 235.08, 107.0],
  ["M9", 227.08, 143.0], ["M9", 227.08, 150.0], ["M9", 227.08, 157.0], ["M9", 235.08, 143.0], ["M9", 235.08, 150.0], ["M9", 235.08, 157.0],
  ["M9", 227.08, 193.0], ["M9", 227.08, 200.0], ["M9", 227.08, 207.0], ["M9", 235.08, 193.0], ["M9", 235.08, 200.0], ["M9", 235.08, 207.0],
  ["M9", 227.08, 243.0], ["M9", 227.08, 250.0], ["M9", 227.08, 257.0], ["M9", 235.08, 243.0], ["M9", 235.08, 250.0], ["M9", 235.08, 257.0],
  ["M9", 227.08, 293.0], ["M9", 227.08, 300.0], ["M9", 227.08, 307.0], ["M9", 235.08, 293.0], ["M9", 235.08, 300.0], ["M9", 235.08, 307.0],
  ["M9", 275.08, 43.0], ["M9", 275.08, 50.0], ["M9", 275.08, 57.0], ["M9", 283.08, 43.0], ["M9", 283.08, 50.0], ["M9", 283.08, 57.0],
  ["M9", 275.08, 93.0], ["M9", 275.08, 100.0], ["M9", 275.08, 107.0], ["M9", 283.08, 93.0], ["M9", 283.08, 100.0], ["M9", 283.08, 107.0],
  ["M9", 275.08, 143.0], ["M9", 275.08, 150.0], ["M9", 275.08, 157.0], ["M9", 283.08, 143.0], ["M9", 283.08, 150.0], ["M9", 283.08, 157.0],
  ["M9", 275.08, 193.0], ["M9", 275.08, 200.0], ["M9", 275.08, 207.0], ["M9", 283.08, 193.0], ["M9", 283.08, 200.0], ["M9", 283.08, 207.0],
  ["M9", 275.08, 243.0], ["M9", 275.08, 250.0], ["M9", 275.08, 257.0], ["M9", 283.08, 243.0], ["M9", 283.08, 250.0], ["M9", 283.08, 257.0],
  ["M9", 275.08, 293.0], ["M9", 275.08, 300.0], ["M9", 275.08, 307.0], ["M9", 283.08, 293.0], ["M9", 283.08, 300.0], ["M9", 283.08, 307.0],
  ["M9", 323.08, 43.0], ["M9", 323.08, 50.0], ["M9", 323.08, 57.0], ["M9", 331.08, 43.0], ["M9", 331.08, 50.0], ["M9", 331.08, 57.0],
  ["M9", 339.08, 43.0], ["M9", 339.08, 50.0], ["M9", 339.08, 57.0], ["M9", 323.08, 93.0], ["M9", 323.08, 100.0], ["M9", 323.08, 107.0],
  ["M9", 331.08, 93.0], ["M9", 331.08, 100.0], ["M9", 331.08, 107.0], ["M9", 339.08, 93.0], ["M9", 339.08, 100.0], ["M9", 339.08, 107.0],
  ["M9", 323.08, 143.0], ["M9", 323.08, 150.0], ["M9", 323.08, 157.0], ["M9", 331.08, 143.0], ["M9", 331.08, 150.0], ["M9", 331.08, 157.0],
  ["M9", 339.08, 143.0], ["M9", 339.08, 150.0], ["M9", 339.08, 157.0], ["M9", 323.08, 193.0], ["M9", 323.08, 200.0], ["M9", 323.08, 207.0],
  ["M9", 331.08, 193.0], ["M9", 331.08, 200.0], ["M9", 331.08, 207.0], ["M9", 339.08, 193.0], ["M9", 339.08, 200.0], ["M9", 339.08, 207.0],
  ["M9", 323.08, 243.0], ["M9", 323.08, 250.0], ["M9", 323.08, 257.0], ["M9", 331.08, 243.0], ["M9", 331.08, 250.0], ["M9", 331.08, 257.0],
  ["M9", 339.08, 243.0], ["M9", 339.08, 250.0], ["M9", 339.08, 257.0], ["M9", 323.08, 293.0], ["M9", 323.08, 300.0], ["M9", 323.08, 307.0],
  ["M9", 331.08, 293.0], ["M9", 331.08, 300.0], ["M9", 331.08, 307.0], ["M9", 339.08, 293.0], ["M9", 339.08, 300.0], ["M9", 339.08, 307.0],
  ["M9", 379.08, 43.0], ["M9", 379.08, 50.0], ["M9", 379.08, 57.0], ["M9", 387.08, 43.0], ["M9", 387.08, 50.0], ["M9", 387.08, 57.0],
  ["M9", 379.08, 93.0], ["M9", 379.08, 100.0], ["M9", 379.08, 107.0], ["M9", 387.08, 93.0], ["M9", 387.08, 100.0], ["M9", 387.08, 107.0],
  ["M9", 379.08, 143.0], ["M9", 379.08, 150.0], ["M9", 379.08, 157.0], ["M9", 387.08, 143.0], ["M9", 387.08, 150.0], ["M9", 387.08, 157.0],
  ["M9", 379.08, 193.0], ["M9", 379.08, 200.0], ["M9", 379.08, 207.0], ["M9", 387.08, 193.0], ["M9", 387.08, 200.0], ["M9", 387.08, 207.0],
  ["M9", 379.08, 243.0], ["M9", 379.08, 250.0], ["M9", 379.08, 257.0], ["M9", 387.08, 243.0], ["M9", 387.08, 250.0], ["M9", 387.08, 257.0],
  ["M9", 379.08, 293.0], ["M9", 379.08, 300.0], ["M9", 379.08, 307.0], ["M9", 387.08, 293.0], ["M9", 387.08, 300.0], ["M9", 387.08, 307.0],
  ["M9", 427.08, 43.0], ["M9", 427.08, 50.0], ["M9", 427.08, 57.0], ["M9", 435.08, 43.0], ["M9", 435.08, 50.0], ["M9", 435.08, 57.0],
  ["M9", 427.08, 93.0], ["M9", 427.08, 100.0], ["M9", 427.08, 107.0], ["M9", 435.08, 93.0], ["M9", 435.08, 100.0], ["M9", 435.08, 107.0],
  ["M9", 427.08, 143.0], ["M9", 427.08, 150.0], ["M9", 427.08, 157.0], ["M9", 435.08, 143.0], ["M9", 435.08, 150.0], ["M9", 435.08, 157.0],
  ["M9", 427.08, 193.0], ["M9", 427.08, 200.0], ["M9", 427.08, 207.0], ["M9", 435.08, 193.0], ["M9", 435.08, 200.0], ["M9", 435.08, 207.0],
  ["M9", 427.08, 243.0], ["M9", 427.08, 250.0], ["M9", 427.08, 257.0], ["M9", 435.08, 243.0], ["M9", 435.08, 250.0], ["M9", 435.08, 257.0],
  ["M9", 427.08, 293.0], ["M9", 427.08, 300.0], ["M9", 427.08, 307.0], ["M9", 435.08, 293.0], ["M9", 435.08, 300.0], ["M9", 435.08, 307.0],
]
