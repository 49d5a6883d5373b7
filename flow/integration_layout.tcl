set level $::env(LEVEL)
if {$level eq "spmv_cluster"} {
  source flow/top_read.tcl
} else {
  source flow/read_design.tcl
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set out $::env(OUT_DIR)/$level

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [ord::dbu_to_microns $value] }
}

# outline, keep-outs and macros
set file [open ${out}_outline.tsv w]
puts $file [join {item name layer x0 y0 x1 y1} \t]
puts $file [join [concat die $level - [microns [$block getDieArea]]] \t]
puts $file [join [concat core $level - [microns [$block getCoreArea]]] \t]
foreach blockage [$block getBlockages] {
  puts $file [join [concat placement_blockage - - [microns [$blockage getBBox]]] \t]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $file [join [concat routing_obstruction - [[$box getTechLayer] getName] [microns $box]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  puts $file [join [concat macro [$inst getName] [$master getName]/[$inst getOrient] [microns [$inst getBBox]]] \t]
}
close $file

# signal and supply pins, one line a shape
set file [open ${out}_pins.tsv w]
puts $file [join {port direction kind layer x0 y0 x1 y1} \t]
set pin_count 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [concat [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] [microns $box]] \t]
      incr pin_count
    }
  }
}
close $file

# supply straps and rails, vias left out
set file [open ${out}_supply.tsv w]
puts $file [join {net shape layer x0 y0 x1 y1} \t]
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      puts $file [join [concat [$net getName] [$box getWireShapeType] [[$box getTechLayer] getName] [microns $box]] \t]
    }
  }
}
close $file
puts "integration: $level outline, $pin_count pin shapes and supply straps written to ${out}_*.tsv"
