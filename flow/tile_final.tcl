source flow/read_design.tcl
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_constraints constraints/spmv_tile.sdc
set out $::env(OUT_DIR)/spmv_tile
check_placement
global_connect
check_supplies

# database, layout and netlist before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [lmap vt $vt_flavours { string cat FILLER*_ASAP7_75t_$vt }] $out.v
write_sdc $out.sdc

# the kit has one set of extraction rules, so every corner's file holds the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner {slow typical fast} {
  write_spef ${out}_$spef_corner.spef
}
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner ${out}_slow.spef
}

# figures of the final tile
set cell_area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "final: %d cells, %.1f um2, utilization %.1f%%" $cells $cell_area [expr {100 * $cell_area / $core_area}]]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
