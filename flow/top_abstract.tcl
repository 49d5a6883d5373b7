# hand-off abstract of the routed top at one corner (CORNER): its timing view from the
# extracted wires, and at the slow corner its outline, pins and blockages for the chip's
# floorplan. Each corner is written in a session of its own, from constraints without the
# ports' driving cells, which name the slow library.
source flow/top_read.tcl
set ::clock_tree_built 1
read_constraints constraints/spmv_cluster.sdc
read_spef $::env(IN_SPEF)
write_timing_model -library_name spmv_cluster_$corner -cell_name spmv_cluster $::env(OUT_LIB)
puts "views: $::env(OUT_LIB)"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
  puts "views: $::env(OUT_LEF)"
}
