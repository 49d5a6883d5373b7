# hand-off constraints of one level in one mode (SIGNOFF_MODE), written from the final
# database with every query resolved, so that the file needs neither the project's Tcl
# nor the sign-off helper
set level $::env(LEVEL)
if {$level eq "spmv_cluster"} {
  source flow/top_read.tcl
} else {
  source flow/read_design.tcl
  read_db $::env(IN_DB)
}
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
write_sdc $::env(OUT_SDC)
puts "views: $::env(OUT_SDC) for mode $::env(SIGNOFF_MODE)"
