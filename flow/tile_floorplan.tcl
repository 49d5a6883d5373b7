source flow/read_design.tcl
read_verilog $::env(NETLIST)
link_design spmv_tile
read_constraints constraints/spmv_tile.sdc
source $platform_dir/setRC.tcl

# outline frozen at RTL freeze (58% of the frozen netlist's cell area, aspect 1.6), long edge horizontal
set core_width 102.816
set core_height 64.260

# the margin keeps the edge rows clear of the pins and holds the ring of endcaps
set margin 0.540
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
odb::dbDoubleProperty_create [ord::get_db_block] starting_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "tile core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# routing inside the tile stays below the M6 supply straps
set_routing_layers -signal M2-M5 -clock M2-M5

source flow/tile_pins.tcl

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# power grid with M6 straps as the tile's supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# scan inputs stay open until the chains are stitched after the first placement
check_constraints
source flow/scan_swap.tcl

global_connect
check_supplies
write_db $::env(OUT_DB)
