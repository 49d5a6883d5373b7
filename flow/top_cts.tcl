source flow/top_read.tcl
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# the platform estimates clock wires at 51 ohm/um, the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# SRAM clock pins leave their nets for the tree build, because the builder would put them on
# the tiles' macro tree and clock them well ahead of the flops that they exchange data with
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [$clock_pin getNet]]
  $clock_pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins set aside"

# one tree per clock; the tiles' clock pins are balanced with their insertion delay from
# the tile's Liberty view, so that the tile's flops and the spine's flops meet
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers \
  -max_slew 50 -max_skew 40

# the leaf nets of the register tree below a clock net, each with whether it drives flops
# and not only clock gates; tree cells are buffers and inverters, and only leaves behind an
# even number of inverters count
proc register_leaves {root} {
  set leaves {}
  set front [list [list $root 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net parity
      set is_leaf 0
      set drives_flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
          set inverts [regexp {^(INV|CKINV)} $name]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$parity ^ $inverts}]]
            }
          }
        } else {
          set is_leaf 1
          if {![regexp {^ICG} $name]} {
            set drives_flops 1
          }
        }
      }
      if {$is_leaf && !$parity} {
        lappend leaves [list $net $drives_flops]
      }
    }
    set front $next
  }
  return $leaves
}

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# late arrival of the rising clock edge at a pin, slow corner
proc late_arrival {pin_name} {
  with_output_to_variable text {
    report_arrival -scene slow [get_pins $pin_name]
  }
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return $late
  }
  return {}
}

# the tiles' clock pins, whose insertion delay inside the tile must bring their flops to
# the spine's leaves
estimate_parasitics -placement
foreach pin [get_pins u_tile_*/core_clk] {
  puts "cts: [get_full_name $pin] at [late_arrival [get_full_name $pin]] ps"
}

# each SRAM gets a clock buffer of its own at its pin, fed from the net above a leaf of its
# clock's register tree near it, the leaf whose arrival lies nearest the mean of that tree's
# leaves, so that its address and read paths see the same skew as the flops around it. The
# buffer is the leaf's own master, so it stands in for a sibling of that leaf; hung straight on
# a leaf, the 25 fF clock pin and its wire took the leaf's slew to 121 ps at TT.
set reach [ord::microns_to_dbu 60.0]
set cost_per_um 1.0
set cost_per_sibling 15.0
array set leaf_arrival {}
array set siblings {}
foreach entry $sram_clocks {
  lassign $entry inst net
  set root [$net getName]
  if {![info exists leaves($root)]} {
    set leaves($root) {}
    set arrivals {}
    foreach leaf_entry [register_leaves $net] {
      lassign $leaf_entry leaf drives_flops
      set driver [leaf_driver $leaf]
      if {$driver eq "NULL"} continue
      set arrival [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if {$arrival eq ""} continue
      set leaf_arrival([$leaf getName]) $arrival
      if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend leaves($root) $leaf
      }
      if {$drives_flops} {
        lappend arrivals $arrival
      }
    }
    if {![llength $arrivals]} {
      flow_fail "no leaf below $root drives flops"
    }
    set target($root) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }

  set clock_pin [$inst findITerm clk]
  set pin_box [$clock_pin getBBox]
  set best {}
  set best_cost {}
  set nearest {}
  set nearest_distance {}
  foreach leaf $leaves($root) {
    set leaf_buffer [[leaf_driver $leaf] getInst]
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$nearest_distance eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
    if {$distance > $reach} continue
    set parent [[$leaf_buffer findITerm A] getNet]
    set shared [expr {[info exists siblings([$parent getName])] ? $siblings([$parent getName]) : 0}]
    set cost [expr {abs($leaf_arrival([$leaf getName]) - $target($root)) + $cost_per_um * [ord::dbu_to_microns $distance] \
      + $cost_per_sibling * $shared}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $leaf
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    flow_fail "no buffered leaf below $root for [$inst getName]"
  }

  # the buffer stands just outside the macro's pin edge, and legalization takes it to a row
  set leaf_buffer [[leaf_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr siblings([$parent getName])
  $clock_pin connect $parent
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[ord::dbu_to_microns [$macro_box xMin]] - 3.0}]
  } else {
    set buffer_x [expr {[ord::dbu_to_microns [$macro_box xMax]] + 3.0}]
  }
  set name [string map {. _} [$inst getName]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] \
    -load_pins [get_pins [$inst getName]/clk] -location [list $buffer_x [ord::dbu_to_microns $pin_y]] \
    -buffer_name clkbuf_$name -net_name clknet_$name]
  [[$inst findITerm clk] getNet] setSigType CLOCK
  puts [format "cts: %s from %s beside %s, leaf at %.1f ps, mean %.1f ps" [$inst getName] [$parent getName] \
    [$best getName] $leaf_arrival([$best getName]) $target($root)]
}

# port budgets follow the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints constraints/spmv_cluster.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# the tiles' clock pins arrive early by the insertion delay inside the tile
report_clock_latency -include_internal_latency
foreach entry $sram_clocks {
  set pin_name "[[lindex $entry 0] getName]/clk"
  puts "cts: $pin_name at [late_arrival $pin_name] ps"
}

# repair at the slow and fast corners; the SRAMs' hold needs a few buffers at every input
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
check_macros {R0 MX MY}

global_connect
check_supplies
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
write_db $::env(OUT_DB)
