source flow/read_design.tcl
read_db $::env(IN_DB)
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# first placement for the chain order only
set density 0.60
global_placement -density $density

# the clock port that a flop's clock pin comes from, through clock gates and buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    if {$clock_pin eq "NULL"} break
    set net [$clock_pin getNet]
  }
  return ""
}

# four chains of the top's own flops: the configuration clock's, and the core clock's in three strips
source flow/scan_stitch.tcl
set band 5.4
set cfg_flops {}
set core_flops {}
foreach inst [scan_flops] {
  if {[clock_source $inst] eq "cfg_clk"} {
    lappend cfg_flops $inst
  } else {
    lappend core_flops $inst
  }
}
set chains [list [order_serpentine $cfg_flops $band 1]]
foreach strip [split_by_x $core_flops 3] {
  lappend chains [order_serpentine $strip $band 1]
}

# a chain must not end on a synchronizer's first stage, whose output shift data would
# then pass through the crossing check as an asynchronous path
set port 16
foreach chain $chains {
  if {[string match *_sync.first_stage* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
  }
  stitch_chain $chain "scan_in\[$port\]" "scan_out\[$port\]"
  incr port
}
check_constraints

# timing-driven placement with the chains in
global_placement -timing_driven -density $density
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_macros {R0 MX MY}

global_connect
check_supplies
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
