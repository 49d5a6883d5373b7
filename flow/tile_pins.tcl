set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# spreads pins evenly over a stretch of the south edge, given as shares of the width
proc place_south {names from to} {
  global die_width
  set count [llength $names]
  set step [expr {($to - $from) * $die_width / max($count, 1)}]
  set x [expr {$from * $die_width + $step / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

# spine side, west to east in the order of the data flow
place_south [ports_matching str_*] 0.03 0.36
place_south [ports_matching gat_*] 0.38 0.47
place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_south [concat [ports_matching core_rst_n] [ports_matching test_mode] [ports_matching scan_en] [ports_matching scan_in*] [ports_matching tile_id*]] 0.475 0.495
place_south [ports_matching scan_out*] 0.505 0.515
place_south [ports_matching res_*] 0.54 0.90

# carry links: an east output faces the west input of the next tile at the same height,
# and an east input the west output, so neighbours join straight across the channel
set link_signals [list valid]
for {set bit 0} {$bit < [llength [ports_matching east_out_value*]]} {incr bit} {
  lappend link_signals "value\[$bit\]"
}
# at most ten M4 tracks apart, closer on a short edge
set track 0.048
set link_pitch [expr {min(10, floor(0.9 * $die_height / (2 * [llength $link_signals]) / $track)) * $track}]
set link_span [expr {2 * [llength $link_signals] * $link_pitch}]
set y [expr {($die_height - $link_span) / 2 + $link_pitch / 2}]
foreach signal $link_signals {
  place_pin -pin_name east_out_$signal -layer M4 -location [list $die_width $y] -force_to_die_boundary
  place_pin -pin_name west_in_$signal -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $link_pitch}]
  place_pin -pin_name east_in_$signal -layer M4 -location [list $die_width $y] -force_to_die_boundary
  place_pin -pin_name west_out_$signal -layer M4 -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $link_pitch}]
}
