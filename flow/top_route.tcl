source flow/top_read.tcl
set ::clock_tree_built 1
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
set out_dir [file dirname $::env(OUT_DB)]

# global route on M2 to M7; M8 and M9 carry the supply mesh, and the keep-out's
# obstructions hold every wire below M6 out of it
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# every row filled, taps stay; the decap cells carry M1 inside, so they go in before
# detailed routing, which then keeps its pin access clear of them
filler_placement $fill_masters
check_placement
global_connect

# detailed route on M2 to M7; M1 is left to pin access, since router wires on M1 widen
# the cells' M1 over their V0 cuts (V0.M1.AUX.3)
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "antenna violations: [check_antennas -report_file $out_dir/antenna.rpt]"
check_supplies
write_db $::env(OUT_DB)
