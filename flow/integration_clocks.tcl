set level $::env(LEVEL)
if {$level eq "spmv_cluster"} {
  source flow/top_read.tcl
} else {
  source flow/read_design.tcl
  read_db $::env(IN_DB)
}
set out $::env(OUT_DIR)/${level}_$corner

# the constraints are read on the extracted wires, so that the budgets' reference register
# is chosen as at sign-off; the SPEF is read again after them, because a load set after it
# is timed wrongly until then
read_spef $::env(IN_SPEF)
set ::clock_tree_built 1
read_constraints constraints/$level.sdc
read_spef $::env(IN_SPEF)

# a clock net without parasitics would give its registers an arrival without wires; the
# unconnected link outputs, tie cells and unused SRAM outputs are the expected exceptions
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  flow_fail "cannot read the parasitic annotation"
}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    flow_fail "unannotated driver $name is neither pin nor port"
  }
  if {[sta::is_clock $pin]} {
    flow_fail "clock net driven by $name has no parasitics"
  }
}
puts "integration: $unannotated drivers without parasitics, none of them on a clock net"

# rising-edge arrival at every register of each clock, midway between early and late;
# macros are no sinks of the tree
set file [open ${out}_arrival.tsv w]
puts $file [join {clock register early late} \t]
set registers 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    puts $file [join [list $name [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    incr registers
  }
}
close $file

# the reference that the port budgets count from
set file [open ${out}_reference.tsv w]
puts $file [join {clock mean reference_pin} \t]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words 3]] : "-"}]
  puts $file [join [list $name [mean_clock_arrival $name] $reference] \t]
}
close $file

# registers behind each port bus: inputs to their first registers, outputs from their last
set buses {}
foreach port [get_ports *] {
  regsub {\[[0-9]+\]$} [get_full_name $port] {} bus
  dict lappend buses [list $bus [get_property $port direction]] $port
}
set file [open ${out}_ports.tsv w]
puts $file [join {bus direction register} \t]
dict for {key ports} $buses {
  lassign $key bus direction
  if {$direction eq "input"} {
    set pins [get_fanout -from $ports -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $ports -startpoints_only -flat]
  }
  foreach pin $pins {
    puts $file [join [list $bus $direction [get_full_name $pin]] \t]
  }
}
close $file
puts "integration: $level at $corner, $registers register clock pins written to ${out}_*.tsv"
