proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_x {inst} {
  lindex [$inst getLocation] 0
}

proc inst_y {inst} {
  lindex [$inst getLocation] 1
}

# splits flops into strips of equal count, west to east
proc split_by_x {flops count} {
  set sorted [lsort -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} $flops]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set strips {}
  for {set i 0} {$i < $count} {incr i} {
    lappend strips [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
  }
  return $strips
}

# splits flops into strips of the given counts, west to east
proc split_by_counts {flops counts} {
  set sorted [lsort -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} $flops]
  set strips {}
  set first 0
  foreach count $counts {
    lappend strips [lrange $sorted $first [expr {$first + $count - 1}]]
    incr first $count
  }
  return $strips
}

proc mean_x {flops} {
  set sum 0.0
  foreach inst $flops {
    set sum [expr {$sum + [inst_x $inst]}]
  }
  return [expr {$sum / max(1, [llength $flops])}]
}

# orders flops in bands from south to north, alternating the direction in each band
proc order_serpentine {flops band_height eastward} {
  set band_dbu [ord::microns_to_dbu $band_height]
  set bands {}
  foreach inst $flops {
    dict lappend bands [expr {[inst_y $inst] / $band_dbu}] $inst
  }
  set order {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -command {apply {{a b} { expr {[inst_x $a] - [inst_x $b]} }}} [dict get $bands $band]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# removes the cells that only tied an output port low, now that the chain drives it
proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} return
    set next NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# scan_in feeds the first SI, each QN the next SI, and the last QN drives scan_out
proc stitch_chain {flops in_port out_port} {
  set previous [port_net $in_port]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  set out_bterm [[ord::get_db_block] findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    $out_bterm disconnect
    remove_dead_drivers $old_net
  }
  $out_bterm connect $previous
  puts "scan: $in_port to $out_port through [llength $flops] flops"
}
