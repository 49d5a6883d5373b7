source flow/read_design.tcl
read_db $::env(IN_DB)
read_constraints constraints/$::env(LEVEL).sdc
source flow/spare_cells.tcl

set limit $::env(REACH_UM)
set limit_dbu [ord::microns_to_dbu $limit]
set failures 0

proc reach_fail {message} {
  global failures
  puts "reach: FAIL $message"
  incr failures
}

proc um {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

# spares that a change has taken, which count for no group's reach
set used {}
if {[info exists ::env(USED_CELLS)]} {
  set table [open $::env(USED_CELLS)]
  gets $table header
  if {$header ne "cell,kind,instance"} {
    reach_fail "$::env(USED_CELLS) starts with '$header', not cell,kind,instance"
  }
  while {[gets $table line] >= 0} {
    if {[string trim $line] eq ""} continue
    set instance [lindex [split $line ,] 2]
    if {[[ord::get_db_block] findInst $instance] eq "NULL"} {
      reach_fail "the used spare $instance is not in the design"
    }
    dict set used $instance 1
  }
  close $table
  if {![dict size $used]} {
    reach_fail "$::env(USED_CELLS) names no used spare"
  }
  puts "reach: [dict size $used] used spares left out, each group's centre taken over its unused cells"
}

# groups by name, each with its clock, its centre and its cells' masters
array set mix_master $spare_mix
set groups {}
foreach inst [spare_insts] {
  if {![regexp {^(spare_(core|cfg)_[0-9]{2})_(.+)$} [$inst getName] -> group domain kind]} {
    reach_fail "spare [$inst getName] has no group name"
    continue
  }
  if {![info exists mix_master($kind)]} {
    reach_fail "spare [$inst getName] is no kind of the mix"
    continue
  }
  if {[[$inst getMaster] getName] ne $mix_master($kind)} {
    reach_fail "spare [$inst getName] is [[$inst getMaster] getName], not $mix_master($kind)"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    reach_fail "spare [$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  dict set groups $group clock [dict get {core core_clk cfg cfg_clk} $domain]
  lappend group_kinds($group) $kind
  if {![dict exists $used [$inst getName]]} {
    lappend group_insts($group) $inst
  }
}
foreach group [dict keys $groups] {
  set missing {}
  foreach {kind master} $spare_mix {
    if {$kind ni $group_kinds($group)} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    reach_fail "$group lacks $missing"
  }
  if {![info exists group_insts($group)]} {
    puts "reach: $group has no unused cell left"
    dict unset groups $group
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $group_insts($group) {
    lassign [inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $group_insts($group)]
  dict set groups $group centre [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# the selftest takes out one group: the one that alone reaches the most cells
set removed ""
if {[info exists ::env(REMOVE_GROUP)]} {
  set removed $::env(REMOVE_GROUP)
}

# no spare in a macro's halo, a blockage or a channel between tiles
set forbidden [spare_forbidden 2.0]
foreach inst [spare_insts] {
  set box [$inst getBBox]
  if {[box_overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $forbidden]} {
    reach_fail "spare [$inst getName] lies in a macro halo, a blockage or a channel between tiles"
  }
}

# every standard cell of a domain within the limit of a group on its clock
set domains [spare_domains]
set sole {}
dict for {clock insts} $domains {
  set centres {}
  dict for {group entry} $groups {
    if {[dict get $entry clock] eq $clock} {
      lappend centres $group [dict get $entry centre]
    }
  }
  if {![llength $insts]} continue
  if {![llength $centres]} {
    reach_fail "$clock has [llength $insts] cells and no spare group"
    continue
  }
  set worst -1
  set worst_inst ""
  set outside {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    set nearest inf
    set within {}
    foreach {group centre} $centres {
      if {$group eq $removed} continue
      lassign $centre gx gy
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
      if {$distance <= $limit_dbu} {
        lappend within $group
      }
    }
    if {[llength $within] == 1} {
      dict incr sole [lindex $within 0]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_inst $inst
    }
    if {$nearest > $limit_dbu} {
      lappend outside [list $inst $nearest]
    }
  }
  puts [format "reach: %s %d cells, %d groups, farthest %s um (%s)" $clock [llength $insts] [expr {[llength $centres] / 2}] \
    [um $worst] [$worst_inst getName]]
  if {[llength $outside]} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $outside] 0 9] {
      lassign $entry inst distance
      lassign [inst_centre $inst] x y
      puts [format "reach:   %s at (%s, %s) um, %s um from a group" [$inst getName] [um $x] [um $y] [um $distance]]
    }
    reach_fail "$clock has [llength $outside] cells beyond $limit um of a group on its clock"
  }
}
if {$removed eq ""} {
  set best ""
  set best_count 0
  dict for {group count} $sole {
    if {$count > $best_count} {
      set best $group
      set best_count $count
    }
  }
  puts "reach: $best alone reaches $best_count cells"
}

if {![dict size $groups]} {
  reach_fail "no spare groups"
}
if {$failures} {
  puts "reach: FAIL $failures problems"
  exit 1
}
puts "reach: PASS [dict size $groups] groups, every cell within $limit um of a group on its clock"
