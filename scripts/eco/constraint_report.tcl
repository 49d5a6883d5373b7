set out $::env(REPORT)
set used_group $::env(USED_GROUP)
set failures {}
set report [open $out w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc fail_item {text} {
  global failures
  lappend failures $text
  say "FAIL $text"
}

# the kit's clock gate has a condition on one of its falling arcs that stops the clock through
# a gate held open, so the sequential libraries are read from a copy without it, as in flat timing
source flow/platform.tcl
set liberty_dir [file dirname $out]/liberty
file mkdir $liberty_dir
foreach lib [concat [corner_libs slow] $sram_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
      fail_item "no clock gate condition found in $lib"
    }
    set lib $liberty_dir/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_verilog $::env(NETLIST)
link_design spmv_cluster

set used_flops [lsort [lmap cell [get_cells ${used_group}_dff_*] { get_full_name $cell }]]
set used_gate [get_cells ${used_group}_gate]
if {[llength $used_flops] != 2} {
  fail_item "$used_group has [llength $used_flops] flops, not 2"
}
set other_flop [lindex [lsort [lmap cell [get_cells spare_*_dff_* -filter "full_name !~ ${used_group}_*"] { get_full_name $cell }]] 0]
set targets [concat [lmap flop $used_flops { string cat $flop /D }] \
  {u_cfg_regs.cfg_irq$_DFF_P_/D u_cfg_regs.cfg_axi_rdata[1]$_DFF_P_/D}]

# worst setup and hold slack of the paths that the options select
proc worst {args} {
  set result {}
  foreach {delay check} {max setup min hold} {
    foreach path_end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
      lappend result "$check [format %.1f [get_property $path_end slack]] ps"
    }
  }
  return $result
}

# one mode a session, since case analysis cannot be taken back
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
say "mode $mode, $::env(SDC) on $::env(NETLIST), slow corner, no parasitics"

# the used group: gate open by its tie, flops clocked, their paths timed, no constant
set enable [sta::pin_sim_logic_value [get_pins ${used_group}_gate/ENA]]
say "  [get_full_name $used_gate]/ENA $enable"
if {$enable ne "1"} {
  fail_item "$mode: the used gate's enable is $enable, not 1"
}
foreach flop $used_flops {
  set value [sta::pin_sim_logic_value [get_pins $flop/QN]]
  set through [worst -through [get_pins $flop/QN]]
  say "  $flop/QN value $value, paths through it: [join $through {, }]"
  if {$value ne "X" || [llength $through] == 0} {
    fail_item "$mode: $flop/QN is held ($value) or starts no timed path"
  }
}
foreach pin $targets {
  set found [worst -to [get_pins $pin]]
  say "  to $pin: [join $found {, }]"
  if {$mode eq "func" && [llength $found] < 2} {
    fail_item "$mode: no setup and hold path to $pin"
  }
}
foreach flop $used_flops {
  set found [worst -to [get_pins $flop/SI]]
  say "  to $flop/SI: [join $found {, }]"
  if {$mode eq "shift" && [llength $found] < 2} {
    fail_item "$mode: no setup and hold path to $flop/SI"
  }
}

# an unused group keeps release 1.2's exceptions
set value [sta::pin_sim_logic_value [get_pins $other_flop/QN]]
say "  unused $other_flop/QN value $value"
if {$mode eq "func" && $value ne "0"} {
  fail_item "$mode: unused $other_flop/QN is not held at 0"
}
set other_gate [string map {_dff_0 _gate _dff_1 _gate} $other_flop]
set enable [sta::pin_sim_logic_value [get_pins $other_gate/ENA]]
say "  unused $other_gate/ENA $enable"
if {$mode eq "shift" && $enable ne "1"} {
  fail_item "$mode: unused $other_gate/ENA is not taken as 1"
}

close $report
if {[llength $failures]} {
  puts "eco-constraints: FAIL ([llength $failures] items, see $out)"
  exit 1
}
puts "eco-constraints: PASS, $used_group's flops and gate and the new paths are timed in both modes with no exception"
