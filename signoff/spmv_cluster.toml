include = ["signoff/spmv_cluster.limits.toml", "signoff/spmv_cluster.bumps.toml"]
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]

# the bench run whose activity gives power: test=workload, test=partial or test=idle
[vars]
power_run = "test=workload"

# the mixes of the throughput bench, without its probes: their stalls and long rows hold results in
# the tiles' queues long enough to catch mutants of the queue counts and the join queue that
# the locked bench's runs never reach
[[extra_bench]]
top = "throughput_tb"
files = ["tb/bench_report.sv", "tb/noc_memory.sv", "tb/axi_lite_master.sv", "tb/noc_read_slave.sv",
         "tb/noc_write_slave.sv", "tb/spmv_port_monitor.sv", "tests/throughput/throughput_tb.sv"]
plusargs = ["+mix=mix_a +floor=7600", "+mix=mix_b +floor=7600", "+mix=mix_c +floor=7600", "+mix=mix_d +floor=7600",
            "+mix=mix_e +floor=7600", "+mix=mix_f +floor=7600", "+mix=mix_g +floor=7600"]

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

[[inserted]]
hold = { "spare_*_gate/SE" = 1 }
ports = []
stage = "layout"
reason = "the spare flops feed nothing in function, and with their gates closed by the tied enables the comparison cannot decide the state that they hold; with the spare gates' test enables held open each spare flop loads its tied-low D"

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
# a job, or the idle stretch; the supply sources at the die's bumps are generated from the
# outline into signoff/spmv_cluster.bumps.toml (make bump-sources)
[power]
workload = "$power_run"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
