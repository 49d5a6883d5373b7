source flow/read_design.tcl
read_db $::env(IN_DB)
read_constraints constraints/spmv_tile.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# the platform estimates clock wires at 51 ohm/um, the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# one tree from the root gate through the stage gates, balanced against the free flops;
# the tree builder's own limits on slew and skew come in CTS_ARGS
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_args {}
if {[info exists ::env(CTS_ARGS)]} {
  set cts_args $::env(CTS_ARGS)
}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers {*}$cts_args
report_cts

# port budgets follow the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/spmv_tile.sdc
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair at the slow and fast corners, with hold margin for what the sign-off timer adds
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
detailed_placement
check_placement

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
write_db $::env(OUT_DB)
