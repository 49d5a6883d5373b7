source flow/top_read.tcl
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl
set_dont_use [lsearch -all -inline -not $dont_use_cells SDF*]

# the platform estimates clock wires at 51 ohm/um, the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# each SRAM's clock gate leaves its clock net for the tree build, because the builder would put
# it on the tiles' macro tree and clock the SRAM well ahead of the flops that it exchanges data with
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set gated_net [[$inst findITerm clk] getNet]
  set gate_output [leaf_driver $gated_net]
  if {$gate_output eq "NULL" || ![string match ICG* [[[$gate_output getInst] getMaster] getName]]
      || [llength [$gated_net getITerms]] != 2} {
    flow_fail "[$inst getName] has no clock gate of its own at its clock pin"
  }
  set gate [$gate_output getInst]
  set gate_clock [$gate findITerm CLK]
  lappend sram_clocks [list $inst $gate [$gate_clock getNet]]
  $gate_clock disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock gates set aside"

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

# each SRAM's clock gate is placed at its pin, fed from the net above a leaf of its clock's
# register tree near it, the leaf whose arrival lies nearest the mean of that tree's leaves, so
# that its address and read paths see the same skew as the flops around it. The gate stands in
# for a sibling of that leaf. ICGx1 would give the 25 fF clock pin about 430 ps of slew at SS,
# so the gate becomes ICGx8DC LVT, the flavour of the tree's buffers and the only RVT or LVT
# gate of the kit that stays under the tree's 50 ps there (about 48 ps at 30 fF, 31 ps at TT).
# Synthesis never picks it, because the dont-use list bars ICGx2 and up.
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
if {$sram_gate_master eq "NULL"} {
  flow_fail "no ICGx8DC_ASAP7_75t_L in the libraries"
}
set reach [ord::microns_to_dbu 60.0]
set cost_per_um 1.0
set cost_per_sibling 15.0
array set leaf_arrival {}
array set siblings {}
foreach entry $sram_clocks {
  lassign $entry inst gate net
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

  # the gate stands just outside the macro's pin edge, and legalization takes it to a row
  set leaf_buffer [[leaf_driver $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  incr siblings([$parent getName])
  [$gate findITerm CLK] connect $parent
  $gate swapMaster $sram_gate_master
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gate_width [[$gate getMaster] getWidth]
  set gate_height [[$gate getMaster] getHeight]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set gate_x [expr {[$macro_box xMin] - [ord::microns_to_dbu 3.0] - $gate_width}]
  } else {
    set gate_x [expr {[$macro_box xMax] + [ord::microns_to_dbu 3.0]}]
  }
  $gate setLocation $gate_x [expr {$pin_y - $gate_height / 2}]
  $gate setPlacementStatus PLACED
  [[$inst findITerm clk] getNet] setSigType CLOCK
  puts [format "cts: %s gated by %s from %s beside %s, leaf at %.1f ps, mean %.1f ps" [$inst getName] [$gate getName] \
    [$parent getName] [$best getName] $leaf_arrival([$best getName]) $target($root)]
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
  lassign $entry inst gate
  set gate_pin "[$gate getName]/CLK"
  set pin_name "[$inst getName]/clk"
  puts "cts: $pin_name at [late_arrival $pin_name] ps, its gate's clock at [late_arrival $gate_pin] ps"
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
