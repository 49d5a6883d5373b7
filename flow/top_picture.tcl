source flow/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(IN_DEF)

# routed view with every layer and net
save_image -width 800 $::env(OUT_ROUTED)

# floorplan view: the M8 and M9 mesh, the wires and the cells hidden, so that tiles, SRAMs,
# keep-out and the placement density of the top's own cells can be seen
save_image -width 800 \
  -display_option [list "Nets/*" false] \
  -display_option [list "Instances/StdCells/*" false] \
  -display_option [list "Heat Maps/Placement Density" true] \
  -display_option [list "Blockages/Placement" true] \
  -display_option [list "Shape Types/Pins" true] \
  -display_option [list "Misc/Scale bar" true] \
  $::env(OUT_IMAGE)
