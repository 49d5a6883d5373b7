include = ["signoff/spmv_cluster.limits.toml", "signoff/spmv_cluster.bumps.toml"]
design = "build/eco/error_irq/design.json"
related_clocks = [["core_clk", "cfg_clk"]]

# the bench run whose activity gives power: test=workload, test=partial or test=idle
[vars]
power_run = "test=workload"

[files]
synth = "build/spmv_cluster_irq/synth.v"
def = "build/spmv_cluster_irq/final/spmv_cluster.def"
gds = "build/spmv_cluster_irq/final/spmv_cluster.gds"

# the change is laid in metal on the rebuilt release 1.2 top, whose base layers make
# base-check holds to the released digests. The layers listed are those that the ECO leaves
# as they were; its own wires and vias lie on M1 (the via landings) to M7 and V1 to V6.
[frozen]
start = "build/spmv_cluster/final/spmv_cluster.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.3 is a metal-only change on the base layers of release 1.2"

# no cell of the base added, removed or resized, and the router touches the table's 42 nets alone
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 42
max = 42

[[mode]]
name = "func"
sdc = ["build/eco/error_irq/constraints/spmv_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/error_irq/constraints/spmv_cluster.sdc"]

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
reason = "the unused spare flops feed nothing in function, and with their gates closed by the tied enables the comparison cannot decide the state that they hold; with the spare gates' test enables held open each unused spare flop loads its tied-low D. The gate of the used group, spare_cfg_03_gate, has its enable tied high, so holding its test enable open changes nothing"

# the change keeps IRQ_ENABLE bit 1 and ERROR in the spare flops of one group, stored inverted,
# so that no register of the changed netlist has the RTL's name or polarity for them
[[retimed]]
registers = ["u_cfg_regs.irq_enable[1]", "u_cfg_regs.irq_status[1]"]
reason = "the metal-only change holds IRQ_ENABLE bit 1 in spare_cfg_03_dff_1 and ERROR in spare_cfg_03_dff_0, each stored inverted since a spare flop gives QN only; equiv proves both against the resynthesized patched RTL"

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
