source flow/platform.tcl

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(OUT_DIR)
array set corner_label {slow SS typical TT fast FF}
set label "$mode $corner_label($corner)"
set started [clock seconds]
set failures {}
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]

proc note {text} {
  puts "flat: $text"
  puts $::summary $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    note "$::label: FAIL, [llength $::failures] faults, [expr {[clock seconds] - $::started}] s"
    close $::summary
    exit 1
  }
  note "$::label: PASS, [expr {[clock seconds] - $::started}] s"
  close $::summary
  exit 0
}

# inputs, which must stay unchanged while they are read
set inputs [dict create \
  top_netlist $::env(TOP_NETLIST) tile_netlist $::env(TILE_NETLIST) \
  top_spef $::env(TOP_SPEF) tile_spef $::env(TILE_SPEF) sdc $::env(FLAT_SDC)]
dict for {key path} $inputs {
  if {![file isfile $path]} {
    fail "missing $key $path"
  }
}
if {[llength $failures]} {
  finish
}

# parasitics older than their level's netlist belong to an earlier layout
foreach level {top tile} {
  if {[file mtime [dict get $inputs ${level}_spef]] < [file mtime [dict get $inputs ${level}_netlist]]} {
    fail "the $level's parasitics [dict get $inputs ${level}_spef] are older than its netlist"
  }
}
if {[llength $failures]} {
  finish
}
proc stamps {} {
  lmap path [dict values $::inputs] { list $path [file mtime $path] [file size $path] }
}
set input_stamps [stamps]

# libraries of one corner
# The kit's clock gate has a condition on one of its falling arcs that stops the clock
# through a gate held open by its test enable, so the sequential libraries are read from a
# copy without it, as the sign-off timer reads them.
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
foreach lib [concat [corner_libs $corner] $sram_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
      fail "no clock gate condition found in $lib"
    }
    set lib $liberty_dir/[file tail $lib]
    set handle [open $lib w]
    puts -nonewline $handle $text
    close $handle
  }
  read_liberty $lib
}

# both levels' netlists, the tile linked as a module into every copy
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
note "$label: [llength [get_cells -hierarchical *]] instances, tiles [join $tiles { }]"

# cells of a metal change, as its table names them (cell,kind,instance), found before the
# parasitics are read, so that a bad table fails at once
set change_table [expr {[info exists ::env(CHANGE_CELLS)] ? $::env(CHANGE_CELLS) : ""}]
set change_cells {}
if {$change_table ne ""} {
  if {![file isfile $change_table]} {
    fail "missing change table $change_table"
    finish
  }
  set handle [open $change_table]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {[string trim [lindex $lines 0]] ne "cell,kind,instance"} {
    fail "unparsed header of the change table: [lindex $lines 0]"
  }
  foreach line [lrange $lines 1 end] {
    set fields [split [string trim $line] ,]
    if {[llength $fields] != 3} {
      fail "unparsed line of the change table: $line"
      continue
    }
    lassign $fields cell kind instance
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1} {
      fail "change cell $cell: no instance $instance"
      continue
    }
    lappend change_cells $found
  }
  if {![llength $change_cells]} {
    fail "no cells in the change table $change_table"
  }
  if {[llength $failures]} {
    finish
  }
  note "$label: [llength $change_cells] cells of the change from $change_table"
}

# parasitics of the top, then of each tile copy
read_spef [dict get $inputs top_spef]
foreach tile $tiles {
  read_spef -path $tile [dict get $inputs tile_spef]
}
note "$label: parasitics of the top from [dict get $inputs top_spef], of each tile from [dict get $inputs tile_spef]"
note "$label: parasitics read after [expr {[clock seconds] - $started}] s"

# constraints of the top, with the clock tree built
set ::clock_tree_built 1
source [dict get $inputs sdc]

# the tiles' spare groups as the tile's own constraints take them: the gates open in shift
# mode, the flops held in function
set tile_spare_gates [get_cells -quiet u_tile_*/spare_*_gate]
if {[llength $tile_spare_gates]} {
  if {$mode eq "shift"} {
    set_case_analysis 1 [get_pins u_tile_*/spare_*_gate/ENA]
  } else {
    set_case_analysis 0 [get_pins u_tile_*/spare_*_dff_*/QN]
  }
  note "$label: [llength $tile_spare_gates] spare gates in the tiles taken as the tile's constraints take them"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
foreach clock [all_clocks] {
  note "$label: clock [get_full_name $clock] period [format %.1f [get_property $clock period]] ps"
}
foreach name [lsort [array names ::clock_arrival::chosen]] {
  note "$label: port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# every net with a load must carry parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot parse report_parasitic_annotation"
  finish
}
set handle [open $out_dir/annotation.rpt w]
puts $handle $annotation
close $handle

# Drivers without parasitics are judged by kind. A listed kind passes only where its pin
# reaches no other pin, so that no wire was drawn and the extractor had nothing to write.
# The kit's full adder times its sum from its own carry pin, so the timer counts an unused
# output of it as a driver. An input port that the design leaves unread has no wire either.
# Spare cells are common gates whose outputs stay open until a metal change uses them, so
# they are known by their instance names at their own level (spare_*), not by their cells.
# Any other kind, and any partly annotated net, fails.
set unwired_kinds {
  {* * spare_*} "spare cell open output"
  {FAx1_ASAP7_75t_* CON *} "full adder carry"
  {FAx1_ASAP7_75t_* SN *} "full adder sum"
  {fakeram_* rd_out* *} "SRAM read bit"
  {port * *} "unread input port"
}

proc driver_kind {pin} {
  set instance [get_cells -of_objects $pin]
  set cell [get_property $instance ref_name]
  foreach {pattern kind} $::unwired_kinds {
    lassign $pattern cell_pattern pin_pattern instance_pattern
    if {[string match $cell_pattern $cell] && [string match $pin_pattern [$pin port_name]]
        && [string match $instance_pattern [get_name $instance]]} {
      return $kind
    }
  }
  return "$cell [$pin port_name]"
}

# a port's net carries the port's name in the flat netlist
proc port_reaches_nothing {name} {
  foreach net [get_nets -quiet $name] {
    foreach other [get_pins -quiet -of_objects $net] {
      if {![$other is_hierarchical]} {
        return 0
      }
    }
  }
  return 1
}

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

array set unannotated_in {}
array set kind_count {}
array set faults {}
set section none
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[string match "Found * partially unannotated*" $name]} {
    set section partial
    continue
  } elseif {[string match "Found * unannotated*" $name]} {
    set section unannotated
    continue
  } elseif {$name eq ""} {
    continue
  }
  set level top
  regexp {^(u_tile_\d+)/} $name -> level
  incr unannotated_in($level)
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {[llength $pin] == 1} {
    set kind [driver_kind $pin]
    set unwired [reaches_nothing $pin]
  } elseif {[llength $port] == 1} {
    set kind "unread input port"
    set unwired [port_reaches_nothing $name]
  } else {
    set kind unknown
    set unwired 0
  }
  incr kind_count($kind)
  if {$section eq "partial"} {
    lappend faults($kind|partial) $name
  } elseif {$kind ni [dict values $unwired_kinds]} {
    lappend faults($kind|unlisted) $name
  } elseif {!$unwired} {
    lappend faults($kind|wired) $name
  }
}
set where [join [lmap level [lsort -dictionary [array names unannotated_in]] { string cat $level " " $unannotated_in($level) }] ", "]
set kinds [join [lmap kind [lsort [array names kind_count]] { string cat $kind " " $kind_count($kind) }] ", "]
note "$label: $unannotated unannotated and $partial partially unannotated drivers ($where)"
note "$label: drivers without parasitics by kind: [expr {$kinds eq {} ? {none} : $kinds}]"
array set fault_text {
  partial "partly without parasitics"
  unlisted "without parasitics, of a kind not listed"
  wired "without parasitics, though wired to other pins"
}
foreach key [lsort [array names faults]] {
  lassign [split $key |] kind reason
  fail "[llength $faults($key)] drivers $fault_text($reason) ($kind), first [lindex $faults($key) 0]"
}
if {[llength $failures]} {
  finish
}

# register groups: each tile copy, and the spine
set spine_registers {}
foreach register [all_registers] {
  if {[regexp {^(u_tile_\d+)/} [get_full_name $register] -> tile]} {
    lappend tile_registers($tile) $register
  } else {
    lappend spine_registers $register
  }
}
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
  lappend tile_inputs {*}[get_pins $tile/* -filter "direction == input"]
  lappend tile_outputs {*}[get_pins $tile/* -filter "direction == output"]
}
note "$label: [llength $spine_registers] spine registers, [llength $tile_registers([lindex $tiles 0])] in each tile"


# The place of a path's start or end: a tile copy, the spine, or a port.
proc place {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  if {[string first / $name] < 0} {
    return port
  }
  return spine
}

# worst path of each group and side: {slack start end}, and the path in full
set groups {overall ports tile_to_spine spine_to_tile tile_to_tile inside_tile into_srams out_of_srams spares}
array set worst {}
array set worst_path {}
sta::set_report_path_format full_clock_expanded
proc keep {group path_end} {
  set side [expr {[regexp {hold|removal} [$path_end check_role]] ? "hold" : "setup"}]
  set slack [expr {[$path_end slack] * 1e12}]
  if {[info exists ::worst($group,$side)] && $slack >= [lindex $::worst($group,$side) 0]} return
  set ::worst($group,$side) [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]]]
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set ::worst_path($group,$side) [sta::redirect_string_end]
}

# Each filtered search costs a full propagation at this size, so setup and hold are found
# together, and every endpoint's worst path is sorted into its group afterwards.
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 -sort_by_slack] {
  keep overall $path_end
}

# through the tiles' outputs, to the spine or to the next tile of the chain
foreach path_end [find_timing_paths -path_delay min_max -through $tile_outputs \
                    -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
  set from [place [get_property $path_end startpoint]]
  set to [place [$path_end pin]]
  if {[string match u_tile_* $from] && $to eq "spine"} {
    keep tile_to_spine $path_end
  } elseif {[string match u_tile_* $from] && [string match u_tile_* $to]} {
    keep tile_to_tile $path_end
  }
}
note "$label: paths out of the tiles searched after [expr {[clock seconds] - $started}] s"

foreach path_end [find_timing_paths -path_delay min_max -from $spine_registers -through $tile_inputs \
                    -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
  keep spine_to_tile $path_end
}
note "$label: paths into the tiles searched after [expr {[clock seconds] - $started}] s"

# at the top's ports, whose budgets count from the clock arrival at one register
foreach path_end [find_timing_paths -path_delay min_max -from [all_inputs] -group_path_count 1 -sort_by_slack] {
  keep ports $path_end
}
foreach path_end [find_timing_paths -path_delay min_max -to [all_outputs] -group_path_count 1 -sort_by_slack] {
  keep ports $path_end
}
note "$label: paths at the ports searched after [expr {[clock seconds] - $started}] s"

# into and out of the SRAMs, whose clock pins sit behind gates of their own beside the tree
set sram_inputs {}
set sram_clocks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] ni $sram_masters} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      lappend sram_clocks $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}
note "$label: [llength $sram_clocks] SRAMs, [llength $sram_inputs] SRAM inputs"
if {[llength $sram_clocks] != 18} {
  fail "found [llength $sram_clocks] SRAM clock pins, not 18"
}
foreach path_end [find_timing_paths -path_delay min_max -to $sram_inputs -group_path_count 1 -sort_by_slack] {
  keep into_srams $path_end
}
foreach path_end [find_timing_paths -path_delay min_max -from $sram_clocks -group_path_count 1 -sort_by_slack] {
  keep out_of_srams $path_end
}
note "$label: paths at the SRAMs searched after [expr {[clock seconds] - $started}] s"

# into and out of the spare flops of both levels, which are clocked in shift mode only
set spare_inputs {}
set spare_clocks {}
foreach cell [get_cells -quiet -hierarchical spare_*_dff_*] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    switch [get_property $pin lib_pin_name] {
      SI { lappend spare_inputs $pin }
      CLK { lappend spare_clocks $pin }
    }
  }
}
note "$label: [llength $spare_clocks] spare flops"
if {[llength $spare_clocks]} {
  foreach path_end [find_timing_paths -path_delay min_max -to $spare_inputs -group_path_count 1 -sort_by_slack] {
    keep spares $path_end
  }
  foreach path_end [find_timing_paths -path_delay min_max -from $spare_clocks -group_path_count 1 -sort_by_slack] {
    keep spares $path_end
  }
}
note "$label: paths at the spare flops searched after [expr {[clock seconds] - $started}] s"

# between the two clocks, whose pins the constraints take as free of skew; the slacks bound
# the skew that the block tolerates in each direction
foreach {group from to} {cfg_to_core cfg_clk core_clk core_to_cfg core_clk cfg_clk} {
  lappend groups $group
  foreach path_end [find_timing_paths -path_delay min_max -from [get_clocks $from] -to [get_clocks $to] \
                      -group_path_count 1 -sort_by_slack] {
    keep $group $path_end
  }
  foreach side {setup hold} {
    if {$mode eq "func" && ![info exists worst($group,$side)]} {
      fail "no $side path from $from to $to"
    }
  }
}
note "$label: paths between the clocks searched after [expr {[clock seconds] - $started}] s"

# worst paths through the change's gate outputs and from and into its flops; the clock
# gate and tie cells carry no data path
if {$change_table ne ""} {
  lappend groups change
  set change_outputs {}
  set change_flops {}
  set change_inputs {}
  foreach cell $change_cells {
    set master [get_property $cell ref_name]
    if {[regexp {^(ICG|TIEHI|TIELO)} $master]} continue
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend change_flops $cell
      lappend change_inputs [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      continue
    }
    lappend change_outputs {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  note "$label: change of [llength $change_cells] cells, [llength $change_outputs] gate outputs and [llength $change_flops] flops searched"
  if {[llength $change_outputs]} {
    foreach path_end [find_timing_paths -path_delay min_max -through $change_outputs -group_path_count 1 -sort_by_slack] {
      keep change $path_end
    }
  }
  if {[llength $change_flops]} {
    foreach path_end [find_timing_paths -path_delay min_max -from $change_flops -group_path_count 1 -sort_by_slack] {
      keep change $path_end
    }
    foreach path_end [find_timing_paths -path_delay min_max -to $change_inputs -group_path_count 1 -sort_by_slack] {
      keep change $path_end
    }
  }
  note "$label: paths through the change searched after [expr {[clock seconds] - $started}] s"
}

# Inside the tiles, an endpoint whose worst path comes over a link from the previous tile
# hides its paths from its own tile. Where such an endpoint is worse than the worst path
# found inside, its own tile is searched again for it alone.
array set hidden {}
foreach path_end [find_timing_paths -path_delay min_max -from [concat {*}[lmap tile $tiles { set tile_registers($tile) }]] \
                    -to [concat {*}[lmap tile $tiles { set tile_registers($tile) }]] \
                    -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
  set from [place [get_property $path_end startpoint]]
  set to [place [$path_end pin]]
  if {$from eq $to} {
    keep inside_tile $path_end
  } else {
    set side [expr {[regexp {hold|removal} [$path_end check_role]] ? "hold" : "setup"}]
    lappend hidden($to) [list [$path_end pin] $side [expr {[$path_end slack] * 1e12}]]
  }
}
foreach tile [array names hidden] {
  set pins {}
  foreach entry $hidden($tile) {
    lassign $entry pin side slack
    if {![info exists worst(inside_tile,$side)] || $slack < [lindex $worst(inside_tile,$side) 0]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {![llength $pins]} continue
  note "$label: $tile searched again for [llength $pins] endpoints behind its link"
  foreach path_end [find_timing_paths -path_delay min_max -from $tile_registers($tile) -to $pins \
                      -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
    keep inside_tile $path_end
  }
}
note "$label: paths inside the tiles searched after [expr {[clock seconds] - $started}] s"

# The group of a path in a level's own run, by the names of its start and end: a tile is
# a macro there, whose pins start and end the paths that cross its boundary.
proc own_group {start end} {
  set from [expr {[regexp {^u_tile_\d+/} $start] ? "tile" : [string first / $start] < 0 ? "port" : "register"}]
  set to [expr {[regexp {^u_tile_\d+/} $end] ? "tile" : [string first / $end] < 0 ? "port" : "register"}]
  if {"port" in [list $from $to]} {
    return ports
  }
  switch -- $from,$to {
    tile,register { return tile_to_spine }
    register,tile { return spine_to_tile }
    tile,tile { return tile_to_tile }
    register,register { return $::own_inside }
  }
  return other
}

# own runs of both levels: the sign-off timing where it exists, else the flow's final report
array set reference {}
foreach {level variable log_variable} {top TOP_REFERENCE TOP_FLOW_LOG tile TILE_REFERENCE TILE_FLOW_LOG} {
  set table $::env($variable)/$mode/$corner_label($corner)/sta.tsv
  set flow_log $::env($log_variable)
  set own_inside [expr {$level eq "tile" ? "inside_tile" : "spine"}]
  # a table older than the netlist belongs to an earlier layout and is left aside
  set stale [expr {[file isfile $table] && [file mtime $table] < [file mtime [dict get $inputs ${level}_netlist]]}]
  if {$stale} {
    note "$label: $table is older than the $level's netlist"
  } elseif {[file isfile $table] && [catch {exec tail -n 1 $table} last] == 0 && $last ne "end"} {
    note "$label: $table is not complete"
    set stale 1
  }
  if {[file isfile $table] && !$stale} {
    set source $table
    set handle [open $table]
    while {[gets $handle line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} continue
      lassign $fields - path_delay - - slack end start
      set side [expr {$path_delay eq "max" ? "setup" : "hold"}]
      set slack [expr {$slack * 1000.0}]
      foreach group [list overall [own_group $start $end]] {
        if {![info exists reference($level,$group,$side)] || $slack < [lindex $reference($level,$group,$side) 0]} {
          set reference($level,$group,$side) [list $slack $start $end]
        }
      }
    }
    close $handle
    if {![info exists reference($level,overall,setup)] || ![info exists reference($level,overall,hold)]} {
      fail "no setup or hold slack in $table"
    }
  } elseif {[file isfile $flow_log]} {
    set source "$flow_log, every corner of the flow together"
    set handle [open $flow_log]
    set text [read $handle]
    close $handle
    foreach {side path_delay} {setup max hold min} {
      if {[regexp "worst slack $path_delay (\[-0-9.]+)" $text -> slack]} {
        set reference($level,overall,$side) [list $slack {} {}]
      }
    }
    if {![info exists reference($level,overall,setup)] || ![info exists reference($level,overall,hold)]} {
      fail "no worst slack in $flow_log"
    }
  } else {
    set source none
    fail "no own run of the $level: neither $table nor $flow_log"
  }
  note "$label: own run of the $level from $source"
}

# figures, limits and comparison
foreach group $groups {
  foreach side {setup hold} {
    if {![info exists worst($group,$side)]} {
      note "$label: $side $group: no path"
      continue
    }
    lassign $worst($group,$side) slack start end
    note [format "%s: %s %s %.1f ps from %s to %s" $label $side $group $slack $start $end]
    if {$slack < 0} {
      fail [format "%s slack %.1f ps in %s, from %s to %s" $side $slack $group $start $end]
    }
  }
}
proc figure {table key} {
  upvar #0 $table values
  if {![info exists values($key)]} {
    return -
  }
  format %.1f [lindex $values($key) 0]
}
set row "%-14s %10s %10s %10s %10s %10s %10s"
note [format "$label: table $row" group "flat setup" "top setup" "tile setup" "flat hold" "top hold" "tile hold"]
foreach group $groups {
  set cells {}
  foreach side {setup hold} {
    lappend cells [figure worst $group,$side] [figure reference top,$group,$side] [figure reference tile,$group,$side]
  }
  note [format "$label: table $row" $group {*}$cells]
}
foreach key [lsort [array names reference]] {
  lassign $reference($key) slack start end
  if {$start ne "" && [lindex [split $key ,] 1] in $groups} {
    note [format "%s: own run, %s %.1f ps from %s to %s" $label [string map {, " "} $key] $slack $start $end]
  }
}

set report [open $out_dir/paths.rpt w]
foreach key [lsort [array names worst_path]] {
  puts $report "[string map {, " "} $key]\n$worst_path($key)"
}
close $report

if {[stamps] ne $input_stamps} {
  fail "an input changed during the run"
}
finish
