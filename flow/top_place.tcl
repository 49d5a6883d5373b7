source flow/read_design.tcl
read_db $::env(IN_DB)
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# timing-driven placement with the long-wire repeaters, which the spare groups and the chain
# order are taken from
set density 0.60
global_placement -timing_driven -density $density
estimate_parasitics -placement
repair_design
detailed_placement

# spare groups by coverage of each clock domain, added for the farthest uncovered cell of the
# domain until every cell lies within 45 um of one on its own clock, 5 um inside the 50 um of the
# specification for the cells that the tree and later repair add. The configuration block
# takes its groups first, spread over its registers, as many as hold twice each kind that the
# trial mapping of the first metal-only change uses: its five NAND2 need ten, at two a group.
source flow/spare_cells.tcl
set cfg_groups_minimum 5
set domains [spare_domains]
set forbidden [spare_forbidden 2.0]
set block_registers [lsearch -all -inline -glob [lmap inst [dict get $domains cfg_clk] { $inst getName }] u_cfg_regs.*]
set block_points [lmap name $block_registers { inst_centre [[ord::get_db_block] findInst $name] }]
set cfg_points [spare_points [dict get $domains cfg_clk] cfg_* cfg_clk]
set core_points [spare_points [dict get $domains core_clk] * cfg_*]
set cfg_centres [spare_cover $block_points 0.0 $forbidden {} $cfg_groups_minimum]
lappend cfg_centres {*}[spare_cover $cfg_points 45.0 $forbidden $cfg_centres]
set core_centres [spare_cover $core_points 45.0 $forbidden]
foreach {domain clock centres} [list cfg cfg_clk $cfg_centres core core_clk $core_centres] {
  set index 0
  foreach centre $centres {
    create_spare_group [format spare_${domain}_%02d $index] $clock {*}$centre
    incr index
  }
  puts "spares: [llength $centres] groups on $clock for [llength [dict get $domains $clock]] cells and their ports"
}
puts "spares: the first $cfg_groups_minimum cfg_clk groups over [llength $block_points] registers of the configuration block"
detailed_placement
fix_spare_groups
read_constraints constraints/spmv_cluster.sdc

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

# four chains of equal length of the top's own flops. The core clock's flops are split into
# four strips by x, and the configuration clock's flops close the strip nearest to them, so
# that their shorter chain is shared out. The configuration tree's leaves are about 400 ps
# earlier than the core tree's (top run 02), so shift data crosses only from core to
# configuration flops, where the capture edge comes first and hold has that margin.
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
set chain_count 4
set total [expr {[llength $cfg_flops] + [llength $core_flops]}]
set length [expr {int(ceil($total / double($chain_count)))}]
set cfg_x [mean_x $cfg_flops]
set sorted_x [lsort -integer [lmap inst $core_flops { inst_x $inst }]]
set below 0
foreach x $sorted_x {
  if {$x < $cfg_x} {
    incr below
  }
}
set cfg_strip [expr {min($chain_count - 1, $below * $chain_count / max(1, [llength $core_flops]))}]
set counts {}
set assigned 0
for {set i 0} {$i < $chain_count} {incr i} {
  if {$i == $chain_count - 1} {
    lappend counts [expr {[llength $core_flops] - $assigned}]
  } elseif {$i == $cfg_strip} {
    lappend counts [expr {$length - [llength $cfg_flops]}]
  } else {
    lappend counts $length
  }
  incr assigned [lindex $counts end]
}
puts "scan: [llength $cfg_flops] cfg_clk flops close the chain of strip $cfg_strip of [llength $counts]"
set chains {}
set index 0
foreach strip [split_by_counts $core_flops $counts] {
  set chain [order_serpentine $strip $band 1]
  if {$index == $cfg_strip} {
    lappend chain {*}[order_serpentine $cfg_flops $band 1]
  }
  lappend chains $chain
  incr index
}

# a chain must not end on a synchronizer's first stage, whose output shift data would
# then pass through the crossing check as an asynchronous path, nor on a spare flop, whose
# output is held in function, so that its port would get no buffer; the last other flop
# of the chain moves to its end
set port 16
foreach chain $chains {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![regexp {_sync\.first_stage|^spare_} [[lindex $chain $last] getName]]} break
  }
  set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
  stitch_chain $chain "scan_in\[$port\]" "scan_out\[$port\]"
  incr port
}
check_constraints

# port buffers and repair with the chains in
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
