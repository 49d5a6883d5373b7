source flow/read_design.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints constraints/spmv_tile.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
set out_dir [file dirname $::env(OUT_DB)]

# global route below the M6 supply straps
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -congestion_report_file $out_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 8
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route on M2 to M5; M1 is left to pin access, since router wires on M1 widen
# the cells' M1 over their V0 cuts (V0.M1.AUX.3)
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1
puts "antenna violations: [check_antennas -report_file $out_dir/antenna.rpt]"

# every row filled, taps and endcaps stay; each flavour's implant needs fillers of its own
filler_placement [concat {*}[lmap vt $vt_flavours { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement
global_connect
check_supplies
write_db $::env(OUT_DB)
