source flow/platform.tcl

set load $::env(LOAD)
set out_dir $::env(OUT_DIR)
set unannotated_pins_limit_pct $::env(UNANNOTATED_PINS_PCT)
set unannotated_drivers_limit_pct $::env(UNANNOTATED_DRIVERS_PCT)
set period_tolerance_pct 1.0
set started [clock seconds]
set failures {}
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc note {text} {
  puts "flat power: $text"
  puts $::summary $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    note "$::load: FAIL, [llength $::failures] faults, [expr {[clock seconds] - $::started}] s"
    close $::summary
    exit 1
  }
  note "$::load: PASS, [expr {[clock seconds] - $::started}] s"
  close $::summary
  exit 0
}

# inputs
set inputs [dict create \
  top_netlist $::env(TOP_NETLIST) tile_netlist $::env(TILE_NETLIST) \
  top_spef $::env(TOP_SPEF) tile_spef $::env(TILE_SPEF) sdc $::env(FLAT_SDC) activity $::env(ACTIVITY)]
dict for {key path} $inputs {
  if {![file isfile $path]} {
    fail "missing $key $path"
  }
}
if {[llength $failures]} {
  finish
}

# typical libraries, with the clock gate's test-enable condition taken off its falling arc
# as for flat timing, so that the clock network is traced through the gates in the same way
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
foreach lib [concat [corner_libs typical] $sram_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
      fail "no clock gate condition found in $lib"
    }
    set lib $liberty_dir/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}
file delete -force $liberty_dir

# both levels' netlists, the tile linked into every copy
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design spmv_cluster
set tiles {}
foreach cell [get_cells u_tile_*] {
  if {[regexp {^u_tile_\d+$} [get_full_name $cell]]} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8} {
  fail "found [llength $tiles] tile instances, not 8"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical]} {
    fail "$tile is linked as a leaf cell, not as the tile's netlist"
  }
}
if {[llength $failures]} {
  finish
}

# typical parasitics of the top and of every tile copy
read_spef [dict get $inputs top_spef]
foreach tile $tiles {
  read_spef -path $tile [dict get $inputs tile_spef]
}

# functional constraints with the clock tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source [dict get $inputs sdc]
set_propagated_clock [all_clocks]
note "$load: [llength [get_cells -hierarchical *]] instances, parasitics and constraints read after [expr {[clock seconds] - $started}] s"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot parse report_parasitic_annotation"
  finish
}

# a spare cell's open output has no wire and no load, so it draws no switching power and
# counts apart; it is known by its instance name at its own level and must reach nothing
proc reaches_nothing {pin} {
  set iterator [$pin connected_pin_iterator]
  set others 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && ![$other is_hierarchical]} {
      incr others
    }
  }
  $iterator finish
  expr {$others == 0}
}
set spare_open 0
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated*" $name]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated*" $name]} {
    set section unannotated
    continue
  }
  if {$name eq "" || $section ne "unannotated"} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1 && [string match spare_* [get_name [get_cells -of_objects $pin]]]} {
    if {[reaches_nothing $pin]} {
      incr spare_open
    } else {
      fail "spare cell output $name is wired to other pins without parasitics"
    }
  }
}
set nets [llength [get_nets -hierarchical *]]
set share [expr {$nets ? 100.0 * ($unannotated - $spare_open + $partial) / $nets : 100.0}]
note [format "%s: %d unannotated and %d partially unannotated drivers on %d nets, %d of them open outputs of spare cells, %.3f%% without parasitics (limit %s%%)" \
  $load $unannotated $partial $nets $spare_open $share $unannotated_drivers_limit_pct]
if {$share > $unannotated_drivers_limit_pct} {
  fail [format "%.3f%% of drivers without parasitics, over the limit of %s%%" $share $unannotated_drivers_limit_pct]
}

# Activity of the whole cluster from the simulator's net-level SAIF. The kit's cells are
# not written with their pins, so each net's toggles and high time are put on every pin of
# the net; read_saif would find only the top's ports.
set handle [open [dict get $inputs activity]]
set scope [split $::env(ACTIVITY_SCOPE) .]
set timescale_ps 0
set duration 0
set stack {}
array set nets_read {}
set nets_missing 0
set missing_examples {}
set levels_seen {}
set clock_toggles -1
set time_unit [sta::time_ui_sta 1.0]
while {[gets $handle line] >= 0} {
  if {[regexp {^\(TIMESCALE (\d+) (\w+)\)} $line -> value unit]} {
    array set unit_ps {fs 0.001 ps 1 ns 1000 us 1000000}
    set timescale_ps [expr {$value * $unit_ps($unit)}]
    continue
  }
  if {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
    lappend stack [string map {\\ {}} $name]
    continue
  }
  if {$line eq "(NET"} {
    lappend stack (NET
    continue
  }
  if {$line eq ")"} {
    set stack [lrange $stack 0 end-1]
    continue
  }
  if {[lindex $stack end] ne "(NET"} continue
  set where [lrange $stack 0 end-1]
  if {[lrange $where 0 [llength $scope]-1] ne $scope} continue
  set level [lrange $where [llength $scope] end]
  if {[llength $level] > 1 || ([llength $level] == 1 && [lindex $level 0] ni $tiles)} continue
  if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> net low high unknown toggles]} {
    fail "cannot parse the activity line: $line"
    finish
  }
  if {$duration <= 0 || $timescale_ps <= 0} {
    fail "no TIMESCALE or DURATION ahead of the nets in the activity"
    finish
  }
  set name [string map {\\ {}} $net]
  if {[llength $level]} {
    set name [lindex $level 0]/$name
  }
  if {$level ni $levels_seen} {
    lappend levels_seen $level
  }
  set object [get_nets -quiet $name]
  if {$object eq ""} {
    incr nets_missing
    if {[llength $missing_examples] < 5} {
      lappend missing_examples $name
    }
    continue
  }
  set nets_read($name) 1
  if {$name eq "core_clk"} {
    set clock_toggles $toggles
  }
  set pins [get_pins -quiet -of_objects $object -filter "is_hierarchical == false"]
  if {![llength $pins]} continue
  set seconds [expr {$duration * $timescale_ps * 1e-12}]
  set density [expr {$toggles / $seconds * $time_unit}]
  set duty [expr {double($high) / $duration}]
  set_power_activity -pins $pins -density $density -duty $duty
}
close $handle
set window_ns [expr {$duration * $timescale_ps / 1000.0}]
note [format "%s: activity over %.3f ns on %d nets of the top and its %d tile copies, %d names not in the netlist%s" \
  $load $window_ns [array size nets_read] [expr {[llength $levels_seen] - 1}] $nets_missing \
  [expr {[llength $missing_examples] ? " ([join $missing_examples {, }])" : ""}]]
if {$nets_missing} {
  fail "$nets_missing nets of the activity are not in the netlist"
}
foreach tile $tiles {
  if {$tile ni $levels_seen} {
    fail "no activity of $tile in the activity file"
  }
}
if {"" ni $levels_seen} {
  fail "no activity of the top in the activity file"
}

# the simulated core clock must run at the constrained period
set core_period [get_property [get_clocks core_clk] period]
if {$clock_toggles <= 0} {
  fail "no toggles of core_clk in the activity"
} else {
  set simulated_period [expr {2.0 * $window_ns * 1000.0 / $clock_toggles}]
  note [format "%s: core_clk simulated at %.1f ps, constrained at %.1f ps" $load $simulated_period $core_period]
  if {abs($simulated_period - $core_period) > $period_tolerance_pct / 100.0 * $core_period} {
    fail [format "core_clk simulated at %.1f ps, not within %.0f%% of %.1f ps" $simulated_period $period_tolerance_pct $core_period]
  }
}

sta::redirect_string_begin
report_activity_annotation
set activity_annotation [sta::redirect_string_end]
set annotated_pins 0
set unannotated_pins -1
foreach line [split $activity_annotation \n] {
  if {[regexp {^unannotated\s+(\d+)$} $line -> count]} {
    set unannotated_pins $count
  } elseif {[regexp {^\w+\s+(\d+)$} $line -> count]} {
    incr annotated_pins $count
  }
}
if {$unannotated_pins < 0} {
  fail "cannot parse report_activity_annotation"
  finish
}
set share [expr {100.0 * $unannotated_pins / max(1, $annotated_pins + $unannotated_pins)}]
note [format "%s: %d pins with activity, %d without, %.3f%% without (limit %s%%)" \
  $load $annotated_pins $unannotated_pins $share $unannotated_pins_limit_pct]
if {$share > $unannotated_pins_limit_pct} {
  fail [format "%.3f%% of pins without activity, over the limit of %s%%" $share $unannotated_pins_limit_pct]
}
if {[llength $failures]} {
  finish
}

# power by group, and the standard cells of each level
sta::redirect_string_begin
report_power -digits 6
set power_report [sta::redirect_string_end]
array set group_mw {}
foreach line [split $power_report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
    set group_mw($group) [expr {$watts * 1000.0}]
  }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![info exists group_mw($group)]} {
    fail "no $group row in report_power"
    finish
  }
}

set scene [sta::cmd_scene]
array set level_mw {}
foreach level [concat top $tiles] {
  set level_mw($level) 0.0
}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical] || [string match fakeram_* [get_property $instance ref_name]]} continue
  set level top
  regexp {^(u_tile_\d+)/} [get_full_name $instance] -> level
  set level_mw($level) [expr {$level_mw($level) + 1000.0 * [lindex [sta::instance_power $instance $scene] 3]}]
}

# what the SRAMs' Liberty holds for power
set sram_notes {}
foreach lib $sram_libs {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set clock_energy none
  set leakage none
  regexp {pin\(clk\)[^\}]*internal_power\(\)\s*\{\s*rise_power\([^)]*\)\s*\{[^\}]*values\s*\("([^"]*)"\)} $text -> clock_energy
  regexp {\mcell_leakage_power\s*:\s*([0-9.]+)} $text -> leakage
  set units {}
  foreach key {voltage_unit capacitive_load_unit leakage_power_unit} {
    if {[regexp "$key\\s*(:\\s*\"\[^\"\]*\"|\\(\[^)\]*\\))" $text -> unit]} {
      lappend units "$key [string trim $unit {:" }]"
    }
  }
  lappend sram_notes "[file rootname [file tail $lib]]: clk internal energy $clock_energy on each edge, enabled or\
    not, leakage $leakage ([join $units {, }]), one nominal corner"
}

set cells_mw [expr {$group_mw(Sequential) + $group_mw(Combinational)}]
set report [open $out_dir/power.rpt w]
puts $report "Power of the whole cluster at the $load load, typical corner, func mode"
puts $report [format "Activity window %.3f ns from %s" $window_ns [dict get $inputs activity]]
puts $report ""
puts $report $power_report
puts $report "split"
puts $report [format "standard_cells_mw %.4f" $cells_mw]
puts $report [format "clock_tree_mw %.4f" $group_mw(Clock)]
puts $report [format "sram_mw %.4f" $group_mw(Macro)]
puts $report [format "pad_mw %.4f" $group_mw(Pad)]
puts $report [format "total_mw %.4f" $group_mw(Total)]
puts $report "end split"
puts $report ""
puts $report "levels"
foreach level [concat top $tiles] {
  puts $report [format "%s_mw %.4f" $level $level_mw($level)]
}
puts $report "end levels"
puts $report ""
puts $report "Standard cells are the Sequential and Combinational groups, the clock tree is the Clock group:"
puts $report "the tree's buffers, inverters and clock gates, with the switching of the clock nets that they"
puts $report "drive. The internal power of the flops' clock pins stays with the standard cells. The levels"
puts $report "hold every standard cell of the top's own logic and of each tile copy, clock tree included."
puts $report "SRAM power rests on the kit's generated SRAM models, so it is an estimate:"
foreach line $sram_notes {
  puts $report "  $line"
}
puts $report ""
puts $report $annotation
puts $report $activity_annotation
close $report

note [format "%s: standard cells %.3f mW, clock tree %.3f mW, SRAMs %.3f mW, total %.3f mW" \
  $load $cells_mw $group_mw(Clock) $group_mw(Macro) $group_mw(Total)]
note [format "%s: the top's own cells %.3f mW, tiles %s mW" $load $level_mw(top) \
  [join [lmap tile $tiles { format %.3f $level_mw($tile) }] " "]]
finish
