# spare groups for metal-only changes: one fixed mix, inputs tied low by the group's own
# tie cell, outputs open, the two flops behind the group's clock gate

set spare_mix {
  gate    ICGx1_ASAP7_75t_R
  dff_0   SDFHx1_ASAP7_75t_R
  dff_1   SDFHx1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  buf_0   BUFx2_ASAP7_75t_L
  buf_1   BUFx2_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
  ao22    AO22x1_ASAP7_75t_R
  tielo   TIELOx1_ASAP7_75t_R
  tiehi   TIEHIx1_ASAP7_75t_R
}

proc spare_insts {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return $spares
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a group of the mix laid out in rows about (x, y), left for legalization
proc create_spare_group {name clock_port x y} {
  global spare_mix
  set block [ord::get_db_block]
  set db [ord::get_db]
  set low [odb::dbNet_create $block ${name}_low]
  set clock [odb::dbNet_create $block ${name}_clock]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set test_net [[$block findBTerm test_mode] getNet]
  set scan_net [[$block findBTerm scan_en] getNet]
  if {$clock_net eq "NULL" || $test_net eq "NULL" || $scan_net eq "NULL"} {
    flow_fail "$clock_port, test_mode or scan_en drives nothing"
  }

  set insts {}
  foreach {kind master_name} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      flow_fail "no $master_name in the libraries"
    }
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      switch -glob -- "$kind/$pin" {
        gate/CLK  { $iterm connect $clock_net }
        gate/SE   { $iterm connect $test_net }
        gate/GCLK { $iterm connect $clock }
        dff_*/CLK { $iterm connect $clock }
        dff_*/SE  { $iterm connect $scan_net }
        dff_*/SI  -
        dff_*/QN  {}
        tielo/L   { $iterm connect $low }
        default {
          if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $low
          }
        }
      }
    }
  }
  $clock setSigType CLOCK
  $low setDoNotTouch 1

  # rows of about 2.4 um, narrow enough for the dealer gaps of the SRAM band
  set row_height [[[lindex $insts 0] getMaster] getHeight]
  set row_width [ord::microns_to_dbu 2.4]
  set left [expr {$x - $row_width / 2}]
  set cursor $left
  set row_y [expr {$y - 2 * $row_height}]
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor > $left && $cursor + $cell_width > $left + $row_width} {
      set cursor $left
      incr row_y $row_height
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor $cell_width
  }
  return $insts
}

# cells of the top by clock domain: the registers of each clock, the cones into their data
# and enable pins and the trees into their clock pins; the configuration block's output
# ports count with its clock, and every other cell with the core clock
proc spare_domains {} {
  set block [ord::get_db_block]
  array set domain {}
  array set register {}
  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  foreach clock $clocks {
    set data_pins($clock) {}
    set clock_pins($clock) {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      set register($name) 1
      dict set domain($name) $clock 1
      foreach pin [get_pins -of_objects $cell] {
        switch [get_property $pin lib_pin_name] {
          D - ENA { lappend data_pins($clock) $pin }
          CLK { lappend clock_pins($clock) $pin }
        }
      }
    }
  }
  foreach clock $clocks {
    set cones [concat [get_fanin -to $data_pins($clock) -flat -only_cells] [get_fanin -to $clock_pins($clock) -flat -only_cells]]
    if {$clock eq "cfg_clk"} {
      lappend cones {*}[get_fanin -to [get_ports -filter "direction == output" cfg_*] -flat -only_cells]
    }
    foreach cell $cones {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set name [$inst getName]
      if {![info exists register($name)]} {
        dict set domain($name) $clock 1
      }
    }
  }

  set cells {}
  foreach clock $clocks {
    dict set cells $clock {}
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} continue
    if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} continue
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set clocks_of [expr {[info exists domain($name)] ? [dict keys $domain($name)] : "core_clk"}]
    foreach clock $clocks_of {
      dict lappend cells $clock $inst
    }
  }
  return $cells
}

# every spare stays where legalization put it. The tree builder and the hold repair of the
# chains connect to the flops' and the gate's pins, which a dont_touch cell refuses, so only
# the gates and ties on the group's tied net are dont_touch; the final check holds the rest
# to the masters of the mix
proc fix_spare_groups {} {
  set count 0
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
    if {![regexp {_(gate|dff_[01])$} [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    incr count
  }
  puts "spares: $count cells fixed"
}

# centres of a domain's cells and of its ports, where the port buffers will stand
proc spare_points {insts port_pattern exclude} {
  set points [lmap inst $insts { inst_centre $inst }]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $port_pattern $name] || [string match $exclude $name]} continue
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# boxes where no group may stand: macros with their halo, placement blockages and the
# channels between neighbouring tiles
proc spare_forbidden {halo} {
  set block [ord::get_db_block]
  set halo_dbu [ord::microns_to_dbu $halo]
  set boxes {}
  set tiles {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
      [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
    if {[[$inst getMaster] getName] eq "spmv_tile"} {
      lappend tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach west $tiles {
    foreach east $tiles {
      lassign $west wx0 wy0 wx1 wy1
      lassign $east ex0 ey0 ex1 ey1
      if {$ex0 > $wx1 && $ey0 == $wy0 && $ex0 - $wx1 < [ord::microns_to_dbu 20.0]} {
        lappend boxes [list $wx1 $wy0 $ex0 $wy1]
      }
    }
  }
  return $boxes
}

proc box_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      return 1
    }
  }
  return 0
}

# the nearest point to (x, y) at which a group's box of 3 by 1.4 um lies inside the core and
# clear of the forbidden boxes, searched in rings of 0.5 um
proc spare_site {x y forbidden} {
  set core [[ord::get_db_block] getCoreArea]
  set half_width [ord::microns_to_dbu 1.5]
  set half_height [ord::microns_to_dbu 0.7]
  set step [ord::microns_to_dbu 0.5]
  for {set ring 0} {$ring <= 120} {incr ring} {
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
        set cx [expr {$x + $dx * $step}]
        set cy [expr {$y + $dy * $step}]
        set box [list [expr {$cx - $half_width}] [expr {$cy - $half_height}] [expr {$cx + $half_width}] [expr {$cy + $half_height}]]
        lassign $box x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} continue
        if {![box_overlaps $box $forbidden]} {
          return [list $cx $cy]
        }
      }
    }
  }
  flow_fail "no site for a spare group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
}

# groups of one domain added for its farthest uncovered point, a cell or a port, until every
# point lies within reach of one of them or of the groups given, or until a given count of
# groups stands. A group placed on that cell would cover mostly empty ground at the domain's
# edge, so it moves towards the centre of the uncovered cells within twice the reach of that
# cell, by at most four fifths of the reach, and still covers it. Returns the centres placed.
proc spare_cover {points reach forbidden {given {}} {count 0}} {
  set reach_dbu [ord::microns_to_dbu $reach]
  set step_dbu [expr {0.8 * $reach_dbu}]
  set nearest [lrepeat [llength $points] inf]
  set placed {}
  set new_centres $given
  while {1} {
    foreach centre $new_centres {
      lassign $centre gx gy
      set updated {}
      foreach point $points distance $nearest {
        lassign $point px py
        set d [expr {abs($px - $gx) + abs($py - $gy)}]
        lappend updated [expr {$d < $distance ? $d : $distance}]
      }
      set nearest $updated
    }
    set farthest -1
    set worst -1
    set index 0
    foreach distance $nearest {
      if {$distance > $worst} {
        set worst $distance
        set farthest $index
      }
      incr index
    }
    if {$farthest < 0 || ($count ? [llength $placed] >= $count : $worst <= $reach_dbu)} break

    lassign [lindex $points $farthest] fx fy
    set sum_x 0.0
    set sum_y 0.0
    set uncovered 0
    foreach point $points distance $nearest {
      lassign $point px py
      if {$distance > $reach_dbu && abs($px - $fx) + abs($py - $fy) <= 2 * $reach_dbu} {
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr uncovered
      }
    }
    set x $fx
    set y $fy
    if {$uncovered} {
      set dx [expr {$sum_x / $uncovered - $fx}]
      set dy [expr {$sum_y / $uncovered - $fy}]
      set length [expr {abs($dx) + abs($dy)}]
      if {$length > $step_dbu} {
        set dx [expr {$dx * $step_dbu / $length}]
        set dy [expr {$dy * $step_dbu / $length}]
      }
      set x [expr {int($fx + $dx)}]
      set y [expr {int($fy + $dy)}]
    }
    set centre [spare_site $x $y $forbidden]
    lassign $centre gx gy
    if {abs($gx - $fx) + abs($gy - $fy) > $reach_dbu} {
      set centre [spare_site $fx $fy $forbidden]
    }
    if {$centre in $placed} {
      flow_fail "a spare group at ([ord::dbu_to_microns $gx], [ord::dbu_to_microns $gy]) um again leaves a cell beyond reach"
    }
    lappend placed $centre
    set new_centres [list $centre]
  }
  return $placed
}
