source flow/read_design.tcl
read_db $::env(IN_DB)

set level $::env(LEVEL)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "floorplan FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "floorplan ok: $message"
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# settings of each level
if {$level eq "spmv_tile"} {
  set outline_die {103.896 65.340}
  set outline_kind frozen
  set start_utilization 58
  # 32 contexts fill the frozen core to 80% placed, and the tile routes and signs off there
  set placed_utilization_limit 85
  set top_routing_layer M5
  set supply_pin_layer M6
  set chains {{scan_in[0]} {scan_out[0]} {scan_in[1]} {scan_out[1]}}
  set pin_sides {
    str_* S gat_* S res_* S core_clk S core_rst_n S test_mode S scan_* S tile_id* S
    east_* E west_* W
  }
} elseif {$level eq "spmv_cluster"} {
  source flow/top_outline.tcl
  set outline_die [list $die_width $die_height]
  set outline_kind derived
  set start_utilization 53
  set placed_utilization_limit 70
  set top_routing_layer M7
  set supply_pin_layer ""
  set chains {{scan_in[16]} {scan_out[16]} {scan_in[17]} {scan_out[17]} {scan_in[18]} {scan_out[18]} {scan_in[19]} {scan_out[19]}}
  set pin_sides {rd_axi_* W wr_axi_* W cfg_axi_* W cfg_irq W}
} else {
  error "unknown level $level"
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# the tile's outline frozen at RTL freeze, the top's derived again from its netlist
lassign $outline_die outline_width outline_height
if {abs($die_x1 - $die_x0 - $outline_width) > 0.001 || abs($die_y1 - $die_y0 - $outline_height) > 0.001} {
  fail [format "die %.3f x %.3f um, not the %s %.3f x %.3f um" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    $outline_kind $outline_width $outline_height]
} else {
  pass [format "die %.3f x %.3f um (%.0f um2), as %s" $outline_width $outline_height [expr {$outline_width * $outline_height}] \
    $outline_kind]
}

# utilization
set property [odb::dbDoubleProperty_find $block starting_utilization]
if {$property eq "NULL"} {
  fail "the floorplan did not record its starting utilization"
} elseif {100 * [$property getValue] < $start_utilization - 1.0 || 100 * [$property getValue] > $placed_utilization_limit} {
  fail [format "starting utilization %.1f%% of the $outline_kind core, outside %d to %d%%" [expr {100 * [$property getValue]}] \
    [expr {$start_utilization - 1}] $placed_utilization_limit]
} else {
  pass [format "starting utilization %.1f%% of the $outline_kind core (target %d%%)" [expr {100 * [$property getValue]}] $start_utilization]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $cell_area / $core_area}]
if {$utilization < $start_utilization - 1 || $utilization > $placed_utilization_limit} {
  fail [format "placed utilization %.1f%% outside %d to %d%%" $utilization [expr {$start_utilization - 1}] $placed_utilization_limit]
} else {
  pass [format "placed utilization %.1f%% (core %.1f x %.1f um)" $utilization [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
}

# routing layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "signal routing reaches level [$block getMaxRoutingLayer], above $top_routing_layer"
} else {
  pass "signal routing up to $top_routing_layer"
}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {!$supply && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] is on $layer, above $top_routing_layer"
      }
      if {$supply && $supply_pin_layer ne "" && $layer ne $supply_pin_layer} {
        fail "supply pin [$bterm getName] is on $layer, not $supply_pin_layer"
      }
    }
  }
}

# pin sides
proc pin_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    return none
  }
  lassign [box_um [$pin getBBox]] x0 y0 x1 y1
  set gaps [list S [expr {$y0 - $die_y0}] N [expr {$die_y1 - $y1}] W [expr {$x0 - $die_x0}] E [expr {$die_x1 - $x1}]]
  set side none
  foreach {name gap} $gaps {
    if {$gap < 0.5} {
      set side $name
    }
  }
  return $side
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      incr checked
      set actual [pin_side $bterm]
      if {$actual ne $side} {
        fail "pin $name is on side $actual, not $side"
        incr misplaced
      }
      break
    }
  }
}
if {!$misplaced} {
  pass "$checked pins on their sides"
}

proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

if {$level eq "spmv_tile"} {
  lassign [pin_centre core_clk] clock_x
  if {abs($clock_x - ($die_x0 + $die_x1) / 2) > 1.0} {
    fail "core_clk at x $clock_x is not at the middle of the south edge"
  } else {
    pass "core_clk at the middle of the south edge"
  }
  set unmatched 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regsub {^east_(out|in)_} $name {} signal]} continue
    set facing [expr {[string match east_out_* $name] ? "west_in_$signal" : "west_out_$signal"}]
    if {abs([lindex [pin_centre $name] 1] - [lindex [pin_centre $facing] 1]) > 0.001} {
      fail "$name and $facing are at different heights"
      incr unmatched
    }
  }
  if {!$unmatched} {
    pass "link pins face their neighbours at matching heights"
  }
}

# macros
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {$level eq "spmv_cluster"} {
  set srams [instances_of fakeram_*]
  set wrong 0
  foreach inst $srams {
    if {[$inst getOrient] ni {R0 MY}} {
      fail "SRAM [$inst getName] is [$inst getOrient], not upright"
      incr wrong
    }
  }
  if {[llength $srams] != 18} {
    fail "[llength $srams] SRAMs, expected 18"
  } elseif {!$wrong} {
    pass "18 SRAMs upright"
  }
  set tiles [instances_of spmv_tile]
  foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> index
    set expected [expr {$index < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} {
      fail "tile [$inst getName] is [$inst getOrient], not $expected"
    }
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles, expected 8"
  } else {
    pass "8 tiles, north row R0 and south row MX"
  }
  set wide_channels 0
  foreach row {{0 1 2 3} {4 5 6 7}} {
    set boxes [lsort -real -index 0 [lmap inst $tiles {
      regexp {(\d+)$} [$inst getName] -> index
      if {$index ni $row} continue
      box_um [$inst getBBox]
    }]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set channel [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 2]}]
      if {$channel > 12.0 || $channel < 0} {
        fail [format "channel of %.1f um between tiles of row {%s}" $channel $row]
        incr wide_channels
      }
    }
  }
  if {!$wide_channels} {
    pass "channels between tiles at most 12 um"
  }

  # logic channels of at least 30 um between the SRAMs and the tile rows
  set spine_y0 [tcl::mathfunc::max {*}[lmap inst $tiles { if {[$inst getOrient] ne "MX"} continue; lindex [box_um [$inst getBBox]] 3 }]]
  set spine_y1 [tcl::mathfunc::min {*}[lmap inst $tiles { if {[$inst getOrient] ne "R0"} continue; lindex [box_um [$inst getBBox]] 1 }]]
  set narrow 0
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$y0 - $spine_y0 < 30.0 || $spine_y1 - $y1 < 30.0} {
      fail "SRAM [$inst getName] leaves less than 30 um of logic channel"
      incr narrow
    }
  }
  if {!$narrow} {
    pass [format "SRAMs in the middle of a spine of %.1f um, logic channels of 30 um or more" [expr {$spine_y1 - $spine_y0}]]
  }

  # the tiles' own chains reach their pins from the top's ports
  set broken 0
  foreach inst $tiles {
    regexp {(\d+)$} [$inst getName] -> index
    foreach chain {0 1} {
      set port "scan_in\[[expr {2 * $index + $chain}]\]"
      set net [[$block findBTerm $port] getNet]
      set reached 0
      set pending [list $net]
      while {[llength $pending] && !$reached} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
            set reached 1
          } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
              }
            }
          }
        }
      }
      if {!$reached} {
        fail "$port does not reach [$inst getName]/scan_in\[$chain\]"
        incr broken
      }
    }
  }
  if {!$broken} {
    pass "the 16 tile chains reach their tiles from scan_in"
  }

  # keep-out: a placement blockage of 25 x 25 um with routing blockages below M6
  set keepouts {}
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {abs($x1 - $x0 - 25) < 0.5 && abs($y1 - $y0 - 25) < 0.5 && ![$blockage isSoft]} {
      lappend keepouts [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $keepouts] != 1} {
    fail "[llength $keepouts] placement blockages of 25 x 25 um, expected exactly one keep-out"
  } else {
    set keepout [lindex $keepouts 0]
    lassign $keepout x0 y0 x1 y1
    set wanted_x [expr {$core_x0 + 5.0 / 6.0 * ($core_x1 - $core_x0)}]
    if {abs(($x0 + $x1) / 2 - $wanted_x) > 1.0} {
      fail [format "keep-out centred at x %.1f, not %.1f" [expr {($x0 + $x1) / 2}] $wanted_x]
    }
    set spine_y0 $core_y0
    set spine_y1 $core_y1
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "spmv_tile"} continue
      lassign [box_um [$inst getBBox]] a0 b0 a1 b1
      if {[$inst getOrient] eq "MX"} {
        set spine_y0 [expr {max($spine_y0, $b1)}]
      } else {
        set spine_y1 [expr {min($spine_y1, $b0)}]
      }
    }
    set wanted_y [expr {($spine_y0 + $spine_y1) / 2 + ($spine_y1 - $spine_y0) / 4}]
    if {abs(($y0 + $y1) / 2 - $wanted_y) > 1.0} {
      fail [format "keep-out centred at y %.1f, not %.1f, a quarter of the spine above its centre line" \
        [expr {($y0 + $y1) / 2}] $wanted_y]
    }
    set inside 0
    foreach inst [$block getInsts] {
      lassign [box_um [$inst getBBox]] a0 b0 a1 b1
      if {$a0 < $x1 && $x0 < $a1 && $b0 < $y1 && $y0 < $b1} {
        incr inside
      }
    }
    if {$inside} {
      fail "$inside instances inside the keep-out"
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      lassign [box_um [$obstruction getBBox]] a0 b0 a1 b1
      if {$a0 <= $x0 + 0.01 && $b0 <= $y0 + 0.01 && $a1 >= $x1 - 0.01 && $b1 >= $y1 - 0.01} {
        lappend covered [[[$obstruction getBBox] getTechLayer] getName]
      }
    }
    set missing [lmap layer {M1 M2 M3 M4 M5} { if {$layer in $covered} continue; set layer }]
    if {[llength $missing]} {
      fail "keep-out has no routing blockage on $missing"
    }
    set repeated [lmap layer [lsort -unique $covered] { if {[llength [lsearch -all $covered $layer]] == 1} continue; set layer }]
    if {[llength $repeated]} {
      fail "keep-out has more than one routing blockage on $repeated"
    }
    if {!$inside && ![llength $missing] && ![llength $repeated]} {
      pass [format "keep-out at (%.1f, %.1f) empty and blocked on M1 to M5" $x0 $y0]
    }
  }
}

# scan: every register is a scan flop, on exactly one chain
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
if {$plain_flops} {
  fail "$plain_flops flops are not scan flops"
}
if {![dict size $scan_flops]} {
  fail "no scan flops"
}

# the scan flops that a net reaches through buffers and inverters, and whether it reaches the port
proc scan_successors {net out_port} {
  set flops {}
  set reaches_port 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $out_port} {
        set reaches_port 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  list $flops $reaches_port
}

foreach {in_port out_port} $chains {
  set net [[$block findBTerm $in_port] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [scan_successors $net $out_port] flops reaches_port
    if {$reaches_port && ![llength $flops]} {
      set ended 1
      break
    }
    if {[llength $flops] != 1} {
      fail "$in_port chain breaks after $length flops ([llength $flops] successors)"
      break
    }
    set flop [lindex $flops 0]
    if {[dict get $scan_flops [$flop getName]]} {
      fail "[$flop getName] is on two chains"
      break
    }
    dict set scan_flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$ended} {
    pass "chain $in_port to $out_port through $length flops"
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all targets held"
