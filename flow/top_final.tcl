source flow/top_read.tcl
set ::clock_tree_built 1
read_constraints constraints/spmv_cluster.sdc
set out $::env(OUT_DIR)/spmv_cluster
check_placement
check_macros {R0 MX MY}
global_connect
check_supplies

# database, layout and netlist before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [concat {*}[lmap vt $vt_flavours { list FILLER*_ASAP7_75t_$vt DECAP*_ASAP7_75t_$vt }]] $out.v

# the kit has one set of extraction rules, so every corner's file holds the same parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach spef_corner {slow typical fast} {
  write_spef ${out}_$spef_corner.spef
}
foreach timing_corner $timing_corners {
  read_spef -corner $timing_corner ${out}_slow.spef
}

# figures of the final top; utilization counts cells, SRAMs and tiles over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "final: %d cells, %.1f um2 of cells, %.1f um2 of macros, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
report_clock_skew
report_clock_latency -include_internal_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
