source flow/read_design.tcl
read_db $::env(IN_DB)
read_constraints constraints/spmv_tile.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# first placement for the chain order only
set density 0.68
global_placement -density $density

# spare groups on a 4 by 4 grid of the core, legalized and fixed before the chains are
# stitched, so that their flops join the chains by location
source flow/spare_cells.tcl
set core [[ord::get_db_block] getCoreArea]
set index 0
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * [$core dx] / 4)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * [$core dy] / 4)}]
    create_spare_group [format spare_core_%02d $index] core_clk {*}[spare_site $x $y {}]
    incr index
  }
}
detailed_placement
fix_spare_groups
read_constraints constraints/spmv_tile.sdc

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
