# the layout's database and constraints as the flow reads them, or the hand-off netlist and
# mode constraints in the timer alone
if {![info exists ::env(NETLIST)]} {
  source flow/top_read.tcl
  set ::clock_tree_built 1
  read_constraints constraints/spmv_cluster.sdc
} else {
  source flow/platform.tcl
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  # The kit's clock gate passes no rising edge while its enable or test enable is held at 1,
  # because of a condition on its falling arc. Flat timing and the sign-off timer read a copy
  # without it; CLOCK_GATE_COPY does the same here, and leaving it out shows the kit as it is.
  foreach lib [concat [corner_libs $corner] $sram_libs [list $::env(TILE_VIEW_DIR)/spmv_tile_$corner.lib]] {
    if {[info exists ::env(CLOCK_GATE_COPY)] && [string match *_SEQ_* [file tail $lib]]} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        puts "constraints: FAIL no clock gate condition found in $lib"
        exit 1
      }
      file mkdir $::env(CLOCK_GATE_COPY)
      set lib $::env(CLOCK_GATE_COPY)/[file tail $lib]
      set handle [open $lib w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design spmv_cluster
  read_sdc $::env(MODE_SDC)
}
read_spef $::env(IN_SPEF)

set mode $::env(SIGNOFF_MODE)
set label "$mode mode at the $corner corner"
set failures 0

proc report_fail {message} {
  global failures
  puts "constraints: FAIL $message"
  incr failures
}

# slacks in the constraints' unit, ps
proc slack_text {slack} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return INF
  }
  format %.1f $slack
}

# cells of the change, from the mapping table
set table [open $::env(ECO_CELLS)]
gets $table header
if {$header ne "cell,kind,instance"} {
  report_fail "$::env(ECO_CELLS) starts with '$header', not the table's header"
}
set flops {}
set gates {}
set logic {}
while {[gets $table line] >= 0} {
  if {[string trim $line] eq ""} continue
  set fields [split [string trim $line] ,]
  if {[llength $fields] != 3} {
    report_fail "unparsed line of $::env(ECO_CELLS): $line"
    continue
  }
  lassign $fields cell kind instance
  if {[get_cells -quiet $instance] eq ""} {
    report_fail "no instance $instance ($cell) in the design"
    continue
  }
  switch $kind {
    SDFH { lappend flops $instance }
    ICG { lappend gates $instance }
    TIEHI - TIELO {}
    default { lappend logic $instance }
  }
}
close $table
if {![llength $flops] || ![llength $gates] || ![llength $logic]} {
  report_fail "the table names [llength $flops] flops, [llength $gates] gates and [llength $logic] logic cells"
}
set used [concat $flops $gates $logic]

# the worst path of one kind through or to a pin, as the timer sees it
proc worst_path {direction pin delay} {
  set ends [find_timing_paths $direction [get_pins $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  return [lindex $ends 0]
}

proc path_line {end} {
  set start [get_full_name [get_property $end startpoint]]
  set endpoint [get_full_name [get_property $end endpoint]]
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}]
  format "%s (%s) to %s (%s) %s slack %s ps" $start $start_clock $endpoint $end_clock [$end check_role] \
    [slack_text [get_property $end slack]]
}

proc check_path {what direction pin} {
  foreach delay {max min} role {setup hold} {
    set end [worst_path $direction $pin $delay]
    if {$end eq ""} {
      report_fail "$what: no $role path $direction $pin"
      continue
    }
    if {[$end is_unconstrained] || ![$end is_check] || [$end check_role] ne $role} {
      report_fail "$what: the $role path $direction $pin ends unchecked ([path_line $end])"
      continue
    }
    if {[slack_text [get_property $end slack]] eq "INF"} {
      report_fail "$what: the $role path $direction $pin has no slack"
      continue
    }
    puts "constraints: $what $role: [path_line $end]"
  }
}

# clocks at the clock pins of the gate and the flops, and the gate's output
foreach instance [concat $gates $flops] {
  set pins [list $instance/CLK]
  if {$instance in $gates} {
    lappend pins $instance/GCLK
  }
  foreach pin $pins {
    set clocks [lmap clock [get_property [get_pins $pin] clocks] { get_name $clock }]
    if {![llength $clocks]} {
      report_fail "$pin gets no clock"
    } else {
      puts "constraints: $pin clocked by $clocks"
    }
  }
}

# the flops' data pins as checked endpoints, and their outputs launched by the clock
foreach flop $flops {
  check_path "$flop/D" -to $flop/D
  check_path "$flop/CLK" -from $flop/CLK
}

# every new path, through each used logic cell's output
foreach instance $logic {
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == output"] {
    check_path [get_full_name $pin] -through [get_full_name $pin]
  }
}

# no case value on a pin of the used cells, and no constant but the test enables, which the
# mode holds at the ports, and the gate's enable on its tie-high
foreach instance $used {
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set name [get_full_name $pin]
    set case [sta::pin_case_logic_value $pin]
    set value [sta::pin_sim_logic_value $pin]
    set pin_name [get_property $pin lib_pin_name]
    if {$case ne "X"} {
      report_fail "$name held at $case by case analysis"
    } elseif {$value eq "X"} {
      continue
    } elseif {$pin_name eq "SE" || ($instance in $gates && $pin_name eq "ENA" && $value eq "1")} {
      puts "constraints: $name constant $value"
    } else {
      report_fail "$name constant $value, so its paths are dead"
    }
  }
}

# no exception of the constraints names a used cell
set written $::env(OUT_SDC)
write_sdc $written
set sdc [open $written]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set exceptions 0
foreach line [split $text \n] {
  if {![regexp {^\s*(set_case_analysis|set_false_path|set_multicycle_path|set_disable_timing|set_max_delay|set_min_delay|set_clock_groups|set_logic_(zero|one|dc)|set_data_check|set_clock_sense|set_sense)\M} $line -> command]} continue
  incr exceptions
  foreach word [split $line " \{\}\[\]/\""] {
    if {$word in $used} {
      report_fail "the constraints name $word: $line"
      break
    }
  }
}
puts "constraints: $exceptions exceptions and case settings in the written constraints"

if {$failures} {
  puts "constraints: FAIL $failures problems in $label"
  exit 1
}
puts "constraints: PASS $label, [llength $flops] flops, [llength $gates] gate and [llength $logic] logic cells timed with no exception"
