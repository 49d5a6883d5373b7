source flow/read_design.tcl
read_db $::env(IN_DB)
read_constraints constraints/spmv_tile.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# first placement for the chain order only
set density 0.68
global_placement -density $density

# two chains, one for each half, both starting at the scan pins in the middle of the south edge
source flow/scan_stitch.tcl
set band 2.7
lassign [split_by_x [scan_flops] 2] west_flops east_flops
stitch_chain [order_serpentine $west_flops $band 0] {scan_in[0]} {scan_out[0]}
stitch_chain [order_serpentine $east_flops $band 1] {scan_in[1]} {scan_out[1]}
check_constraints

# timing-driven placement with the chains in
global_placement -timing_driven -density $density
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

global_connect
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
