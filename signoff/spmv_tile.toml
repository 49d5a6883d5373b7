include = "signoff/spmv_tile.limits.toml"
design = "designs/spmv_tile.json"

[vars]
power_run = "test=workload"

[files]
synth = "build/spmv_tile/synth.v"
def = "build/spmv_tile/final/spmv_tile.def"
gds = "build/spmv_tile/final/spmv_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/spmv_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spmv_tile.sdc"]

# budgets of constraints/spmv_tile.sdc, shares of the core clock period
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the two chains are stitched by location after the first placement"

[[inserted]]
hold = { "spare_*_gate/SE" = 1 }
ports = []
stage = "layout"
reason = "the spare flops feed nothing in function, and with their gates closed by the tied enables the comparison cannot decide the state that they hold; with the spare gates' test enables held open each spare flop loads its tied-low D"

# the bench of the cluster, which tests the tile in place, needs the SRAMs' models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[allow]]
what = "unread_input"
names = ["tile_id[0]", "tile_id[1]"]
reason = "the eight tiles share one netlist, and only tile_id[2] is read, to choose the chain's input edge"

# the bench run that gives the tile's activity, and its steady-state window
[power]
workload = "$power_run"
from_ns = "activity_from_ns"
to_ns = "activity_to_ns"
