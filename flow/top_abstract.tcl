# hand-off abstract of the routed top: its outline, pins and blockages for the chip's floorplan
source flow/top_read.tcl
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
puts "views: $::env(OUT_LEF)"
