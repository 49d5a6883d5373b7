proc flow_fail {message} {
  puts "FLOW CHECK FAILED: $message"
  exit 1
}

# read an SDC in which every pattern of every object query must match something
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query ::flow_query_$query
    proc $query {args} [string map [list QUERY $query] {
      set options {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      foreach pattern $patterns {
        if {"-quiet" ni $options && ![llength [::flow_query_QUERY {*}$options $pattern]]} {
          flow_fail "constraint matches nothing: QUERY $pattern"
        }
      }
      return [::flow_query_QUERY {*}$args]
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename ::flow_query_$query $query
  }
  if {$status} {
    flow_fail "constraints stop at: $message"
  }
}

proc check_constraints {} {
  with_output_to_variable findings {
    check_setup -verbose -no_clock -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
  }
  # messages of the timer itself, such as notes on the tile's model, are no findings
  set findings [join [lsearch -all -inline -not -regexp [split $findings "\n"] {^\[(INFO|WARNING)}] "\n"]

  # the spare flops never clock in function, so with the test controls held their clock
  # and scan pins are unclocked and unconstrained; a warning that lists only those goes
  set kept {}
  set header ""
  set pins {}
  foreach line [concat [split $findings "\n"] {Warning:}] {
    if {[string match Warning:* $line]} {
      set others [lsearch -all -inline -not -regexp $pins {^\s*spare_\S+_dff_[01]/(CLK|SI)$}]
      if {[llength $others] || ![llength $pins]} {
        lappend kept $header {*}$pins
      }
      set header $line
      set pins {}
    } elseif {[string trim $line] ne ""} {
      lappend pins $line
    }
  }
  set findings [join $kept "\n"]
  if {[string trim $findings] ne ""} {
    puts $findings
    flow_fail "timing is not fully constrained"
  }
  puts "constraints: every endpoint timed"
}

# macros placed, fixed, inside the core, on the grid, apart, and upright as allowed
proc check_macros {allowed_orientations} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      flow_fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {$grid > 0 && ($x0 % $grid || $y0 % $grid)} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    set orientation [$inst getOrient]
    if {$orientation ni $allowed_orientations} {
      flow_fail "macro $name has orientation $orientation"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        flow_fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "macros: [llength $boxes] legal"
}

# every supply pin on a supply net of its own kind
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {$open < 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
      flow_fail "supply net [$net getName] has no pin"
    }
  }
  puts "supplies: every supply pin connected"
}
