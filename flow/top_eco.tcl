source flow/top_read.tcl
set ::clock_tree_built 1
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]
set out_dir [file dirname $::env(OUT_DB)]
set rules $platform_dir/rcx_patterns.rules
set hold_margin 8

# the functional round repairs setup and hold; a second round in shift mode repairs the
# hold of the scan paths, which the functional constraints hold still
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set prefix [expr {$mode eq "func" ? "eco" : "${mode}_eco"}]

# extraction drops the router's patches, so the routed database is saved first and
# written again only after a repair has been routed
write_db $::env(OUT_DB)

# every corner reads the extracted file on its own, or the fast corner's hold is off
proc time_extracted {name} {
  global rules out_dir timing_corners
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/$name.spef
  foreach timing_corner $timing_corners {
    read_spef -corner $timing_corner $out_dir/$name.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

lassign [time_extracted ${prefix}_before] setup_slack hold_slack
puts [format "eco: %s setup %.1f ps, hold %.1f ps on the routed top" $mode $setup_slack $hold_slack]
if {$setup_slack >= 0 && $hold_slack >= $hold_margin} {
  puts "eco: $mode, nothing to repair"
  exit
}

# repair on extracted wires, then route what changed
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
filler_placement $fill_masters
check_placement
global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/${prefix}_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts "antenna violations: [check_antennas -report_file $out_dir/${prefix}_antenna.rpt]"
check_supplies
write_db $::env(OUT_DB)

lassign [time_extracted ${prefix}_after] setup_slack hold_slack
puts [format "eco: %s setup %.1f ps, hold %.1f ps after the repair" $mode $setup_slack $hold_slack]
