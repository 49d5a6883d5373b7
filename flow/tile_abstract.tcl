source flow/read_design.tcl
read_db $::env(IN_DB)

# a routed tile is timed through its tree on extracted wires, a placed one on estimates
if {[info exists ::env(IN_SPEF)] && $::env(IN_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_constraints constraints/spmv_tile.sdc
  read_spef $::env(IN_SPEF)
} else {
  read_constraints constraints/spmv_tile.sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name spmv_tile_$corner -cell_name spmv_tile $::env(OUT_LIB)
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}
