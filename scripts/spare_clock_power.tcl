# The flat power session runs as written, and the split below is taken from its design before
# it exits, so that the figures rest on exactly the netlists, parasitics and activity that
# flat power reads. Its own verdict stays the exit code.
rename exit flat_power_exit

proc exit {{code 0}} {
  if {$code == 0 && [catch spare_clock_split message]} {
    puts "spare clock power: FAIL ($message)"
    set code 1
  }
  flat_power_exit $code
}

proc add_to_level {name watts} {
  set level top
  regexp {^(u_tile_\d+)/} $name -> level
  if {![info exists ::by_level($level)]} {
    set ::by_level($level) 0.0
  }
  set ::by_level($level) [expr {$::by_level($level) + $watts}]
}

proc spare_clock_split {} {
  set scene [sta::cmd_scene]
  set out_dir $::env(OUT_DIR)

  # spare clock gates, by the name of their group at their own level
  set gates {}
  foreach instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical]} continue
    set name [get_full_name $instance]
    if {[string match ICG* [get_property $instance ref_name]] && [string match spare_* [file tail $name]]} {
      lappend gates $name
    }
  }
  if {![llength $gates]} {
    error "no spare clock gate found"
  }

  # Walk up the tree from the gates' clock pins. A driver joins the spare side when every leaf
  # load of its net is already on it; its own input then joins too. A clock root, a port or a
  # gate that also clocks other cells stays outside, and its net is shared.
  array set spare_pin {}
  foreach gate $gates {
    set pin [get_pins $gate/CLK]
    if {[llength $pin] != 1} {
      error "$gate has no CLK pin"
    }
    set spare_pin([get_full_name $pin]) 1
  }
  array set tree_cell {}
  array set shared_net {}
  set pending [array names spare_pin]
  while {[llength $pending]} {
    set next {}
    foreach name $pending {
      set pin [get_pins $name]
      set driver {}
      set loads {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_hierarchical]} continue
        if {[$other is_driver]} {
          lappend driver $other
        } elseif {[$other is_load]} {
          lappend loads $other
        }
      }
      $iterator finish
      if {[llength $driver] != 1} {
        error "[llength $driver] drivers on the net of $name"
      }
      set driver_name [get_full_name $driver]
      if {[info exists shared_net($driver_name)] || [$driver is_top_level_port]} {
        set shared_net($driver_name) 1
        continue
      }
      set all_spare 1
      foreach load $loads {
        if {![info exists spare_pin([get_full_name $load])]} {
          set all_spare 0
          break
        }
      }
      set instance [$driver instance]
      set cell [get_property $instance ref_name]
      set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
      if {$all_spare && [regexp {^(BUF|INV|CKINV|HB)} $cell] && [llength $inputs] == 1} {
        set instance_name [get_full_name $instance]
        if {![info exists tree_cell($instance_name)]} {
          set tree_cell($instance_name) $cell
          set spare_pin([get_full_name $inputs]) 1
          lappend next [get_full_name $inputs]
        }
      } else {
        set shared_net($driver_name) 1
      }
    }
    # a net met again once more of its loads have joined is looked at afresh
    foreach name [array names shared_net] {
      set driver [get_pins $name]
      if {[$driver is_top_level_port]} continue
      set all_spare 1
      set iterator [$driver connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_hierarchical] && [$other is_load] && ![info exists spare_pin([get_full_name $other])]} {
          set all_spare 0
        }
      }
      $iterator finish
      set instance [$driver instance]
      set inputs [get_pins -quiet -of_objects $instance -filter "direction == input"]
      if {$all_spare && [regexp {^(BUF|INV|CKINV|HB)} [get_property $instance ref_name]] && [llength $inputs] == 1} {
        unset shared_net($name)
        set tree_cell([get_full_name $instance]) [get_property $instance ref_name]
        set spare_pin([get_full_name $inputs]) 1
        lappend next [get_full_name $inputs]
      }
    }
    set pending $next
  }

  # power of each gate and tree cell whole, and of each shared net the part of its driver's
  # switching power that the spare side's pins take of the net's capacitance; the wire that
  # leads only to them is taken from the parasitics afterwards (spare_wire_share.py)
  set report [open $out_dir/spare_clock_power.tsv w]
  puts $report [join {kind instance cell clock internal_uw switching_uw leakage_uw spare_uw spare_pins load_pins \
    spare_pin_ff pin_ff wire_ff net spare_side} \t]
  array set sum {}
  foreach key {gate_internal gate_switching gate_leakage tree shared_pins} {
    set sum($key) 0.0
  }
  array set ::by_level {}
  foreach gate $gates {
    set power [sta::instance_power [get_cells $gate] $scene]
    set clock [join [lmap clock [get_property [get_pins $gate/CLK] clocks] {get_name $clock}] ,]
    lassign $power internal switching leakage total
    set sum(gate_internal) [expr {$sum(gate_internal) + $internal}]
    set sum(gate_switching) [expr {$sum(gate_switching) + $switching}]
    set sum(gate_leakage) [expr {$sum(gate_leakage) + $leakage}]
    add_to_level $gate $total
    puts $report [join [list gate $gate [get_property [get_cells $gate] ref_name] $clock \
      {*}[lmap value $power {format %.4f [expr {$value * 1e6}]}] {} {} {} {} {} {} {}] \t]
  }
  foreach cell [lsort [array names tree_cell]] {
    set power [sta::instance_power [get_cells $cell] $scene]
    set sum(tree) [expr {$sum(tree) + [lindex $power 3]}]
    add_to_level $cell [lindex $power 3]
    puts $report [join [list tree $cell $tree_cell($cell) {} \
      {*}[lmap value $power {format %.4f [expr {$value * 1e6}]}] {} {} {} {} {} {} {}] \t]
  }
  set shared_count 0
  foreach name [lsort [array names shared_net]] {
    set driver [get_pins $name]
    if {[$driver is_top_level_port]} {
      error "a spare gate's clock pin is driven straight from the port $name"
    }
    set spare_cap 0.0
    set pin_cap 0.0
    set spare_side {}
    set pins 0
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set other [$iterator next]
      if {[$other is_hierarchical] || ![$other is_load]} continue
      set port [$other liberty_port]
      set cap [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance]}]
      set pin_cap [expr {$pin_cap + $cap}]
      incr pins
      if {[info exists spare_pin([get_full_name $other])]} {
        set spare_cap [expr {$spare_cap + $cap}]
        lappend spare_side [get_full_name $other]
      }
    }
    $iterator finish
    # the timer's pin capacitance is the larger of rise and fall, the library property their mean
    set net [$driver net]
    set total_cap [sta::capacitance_sta_ui [$net capacitance $scene max]]
    set wire_cap [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
    set timer_pin_cap [sta::capacitance_sta_ui [$net pin_capacitance $scene max]]
    if {$pin_cap > 0.0} {
      set spare_cap [expr {$spare_cap * $timer_pin_cap / $pin_cap}]
    }
    set pin_cap $timer_pin_cap
    set instance [$driver instance]
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    if {$total_cap <= 0.0} {
      error "no capacitance on the net of $name"
    }
    set pins_part [expr {$switching * $spare_cap / $total_cap}]
    set sum(shared_pins) [expr {$sum(shared_pins) + $pins_part}]
    add_to_level $name $pins_part
    incr shared_count
    puts $report [join [list shared $name [get_property $instance ref_name] {} {} \
      [format %.4f [expr {$switching * 1e6}]] {} [format %.4f [expr {$pins_part * 1e6}]] [llength $spare_side] $pins \
      [format %.3f $spare_cap] [format %.3f $pin_cap] [format %.3f $wire_cap] [get_full_name $net] $spare_side] \t]
  }
  close $report

  set gates_mw [expr {1e3 * ($sum(gate_internal) + $sum(gate_switching) + $sum(gate_leakage))}]
  set tree_mw [expr {1e3 * $sum(tree)}]
  set pins_mw [expr {1e3 * $sum(shared_pins)}]
  set lines [list \
    [format "%d spare clock gates, %d tree cells that drive only spare gates, %d shared nets" \
      [llength $gates] [array size tree_cell] $shared_count] \
    [format "spare gates: internal %.4f mW, switching %.4f mW, leakage %.4f mW" \
      [expr {1e3 * $sum(gate_internal)}] [expr {1e3 * $sum(gate_switching)}] [expr {1e3 * $sum(gate_leakage)}]] \
    [format "tree cells that drive only spare gates: %.4f mW" $tree_mw] \
    [format "spare side's pins on shared nets: %.4f mW" $pins_mw] \
    [format "by level, without the wire of shared nets: %s" [join [lmap level [lsort -dictionary [array names ::by_level]] \
      {format "%s %.4f" $level [expr {1e3 * $::by_level($level)}]}] ", "]] \
    [format "total without the wire of shared nets: %.4f mW" [expr {$gates_mw + $tree_mw + $pins_mw}]]]
  set summary [open $out_dir/spare_clock_power.txt w]
  foreach line $lines {
    puts "spare clock power: $line"
    puts $summary $line
  }
  close $summary
}

source scripts/flat_power.tcl
