source flow/read_design.tcl
read_verilog $::env(NETLIST)
link_design spmv_cluster
read_constraints constraints/spmv_cluster.sdc
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

proc snap {value step} {
  expr {round($value / $step) * $step}
}

proc macro_named {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      return $inst
    }
  }
  flow_fail "no macro matches $pattern"
}

# outline derived from the synthesized netlist by scripts/top_outline.py: a row of four tiles
# wide, and 53% of the cells, SRAMs and tiles high
source flow/top_outline.tcl
set site_width 0.054
set row_height 0.270
set tile_master [$db findMaster spmv_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set channel 10.0
set edge_gap 2.0
set row_width [expr {4 * $tile_width + 3 * $channel + 2 * $edge_gap}]
if {$row_width > $core_width || $core_width - $row_width >= $site_width} {
  flow_fail "the outline's core width of $core_width um is not that of four tiles and their channels ($row_width um)"
}

# the spine needs the 84 um stream buffers and a logic channel of 30 um on either side
set logic_channel 30.0
set sram_band 86.0
set spine_height [expr {$core_height - 2 * $tile_height}]
if {$spine_height < $sram_band + 2 * $logic_channel} {
  flow_fail "the outline's core leaves a spine of $spine_height um"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
odb::dbDoubleProperty_create $block starting_utilization [expr {$cell_area / ($core_width * $core_height)}]
puts [format "top core %.3f x %.3f um, spine %.1f um, starting utilization %.1f%%" \
  $core_width $core_height $spine_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

set margin $core_margin
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# tiles: north row west to east as drawn, south row east to west mirrored to face the spine
# place_macro moves a macro onto the tracks, so the north row keeps one row clear of the core edge
set north_y [expr {$core_y0 + floor(($core_height - $tile_height) / $row_height - 1) * $row_height}]
set south_y $core_y0
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_x0 + $edge_gap + $column * ($tile_width + $channel)}]
  place_macro -macro_name [[macro_named "^u_tile_$column\$"] getName] -location [list $x $north_y] -orientation R0
  place_macro -macro_name [[macro_named "^u_tile_[expr {7 - $column}]\$"] getName] -location [list $x $south_y] -orientation MX
}

# spine geometry and the keep-out of the process and thermal monitor
set spine_y0 [expr {$core_y0 + $tile_height}]
set spine_y1 $north_y
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]
set keepout_size 25.0
set keepout_x [expr {$core_x0 + 5.0 / 6.0 * $core_width}]
set keepout_y [expr {$spine_middle + $spine_height / 4}]
if {abs($keepout_x - $keepout_centre_x) > 0.001 || abs($keepout_y - $keepout_centre_y) > 0.001} {
  flow_fail [format "keep-out centred at (%.3f, %.3f), the outline has it at (%.3f, %.3f)" \
    $keepout_x $keepout_y $keepout_centre_x $keepout_centre_y]
}
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]

# gather: four columns of two x banks, pins facing the crossbars, which surround the keep-out
set sram_width 16.72
set tall_sram 84.0
set short_sram 42.0
set crossbar_gap [expr {$keepout_size + 5.0}]
set column_gap 10.0
set upper_y [expr {$spine_middle + 1.0}]
set lower_y [expr {$spine_middle - 1.0 - $short_sram}]
set column_x [list \
  [expr {$keepout_x - $crossbar_gap / 2 - 2 * $sram_width - $column_gap}] \
  [expr {$keepout_x - $crossbar_gap / 2 - $sram_width}] \
  [expr {$keepout_x + $crossbar_gap / 2}] \
  [expr {$keepout_x + $crossbar_gap / 2 + $sram_width + $column_gap}]]
if {[lindex $column_x 3] + $sram_width > $core_x1 - 2.0} {
  flow_fail "the x banks east of the keep-out do not fit in the core"
}
for {set column 0} {$column < 4} {incr column} {
  set orientation [expr {$column < 2 ? "MY" : "R0"}]
  set x [snap [lindex $column_x $column] $site_width]
  place_macro -macro_name [[macro_named "u_xbank_[expr {2 * $column}]\[./\]"] getName] -location [list $x $upper_y] -orientation $orientation
  place_macro -macro_name [[macro_named "u_xbank_[expr {2 * $column + 1}]\[./\]"] getName] -location [list $x $lower_y] -orientation $orientation
}

# stream buffers west of the gather: a and b of each pair face each other across the unpacker and dealer
set pair_gap 12.0
set pair_spacing 4.0
set pair_pitch [expr {2 * $sram_width + $pair_gap + $pair_spacing}]
set stream_x0 [expr {[lindex $column_x 0] - 6.0 - 4 * $pair_pitch + $pair_spacing}]
set stream_y [expr {$spine_middle - $tall_sram / 2}]
for {set pair 0} {$pair < 4} {incr pair} {
  set x [snap [expr {$stream_x0 + $pair * $pair_pitch}] $site_width]
  place_macro -macro_name [[macro_named "u_stream_a_$pair\[./\]"] getName] -location [list $x $stream_y] -orientation MY
  set x [snap [expr {$x + $sram_width + $pair_gap}] $site_width]
  place_macro -macro_name [[macro_named "u_stream_b_$pair\[./\]"] getName] -location [list $x $stream_y] -orientation R0
}

# y banks of the collector, pins west towards the write master and the port registers
set ybank_x [snap [expr {$stream_x0 - 6.0 - $sram_width}] $site_width]
if {$ybank_x < $core_x0 + 20.0} {
  flow_fail "the y banks leave less than 20 um for the port registers"
}
place_macro -macro_name [[macro_named "u_ybank_0\[./\]"] getName] -location [list $ybank_x $upper_y] -orientation R0
place_macro -macro_name [[macro_named "u_ybank_1\[./\]"] getName] -location [list $ybank_x $lower_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
check_macros {R0 MX MY}

# rows stop short of a box, so that neither taps nor rails enter it
proc cut_rows {box gap} {
  set block [ord::get_db_block]
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  set gap_dbu [ord::microns_to_dbu $gap]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
    lassign [$row getOrigin] origin_x origin_y
    set site [$row getSite]
    set site_dbu [$site getWidth]
    set name [$row getName]
    set orientation [$row getOrient]
    set sites [$row getSiteCount]
    odb::dbRow_destroy $row
    set west_sites [expr {min($sites, ($x0 - $gap_dbu - $origin_x) / $site_dbu)}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $site_dbu
    }
    set east_first [expr {max(0, ($x1 + $gap_dbu - $origin_x + $site_dbu - 1) / $site_dbu)}]
    if {$east_first < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east_first * $site_dbu}] $origin_y $orientation HORIZONTAL \
        [expr {$sites - $east_first}] $site_dbu
    }
  }
}

# keep-out: no cells, and no wires below M6
lassign [lmap value $keepout { ord::microns_to_dbu $value }] x0 y0 x1 y1
odb::dbBlockage_create $block $x0 $y0 $x1 $y1
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $x0 $y0 $x1 $y1
}
cut_rows $keepout 0.5

# no rows between the tiles, whose channels carry only the carry links
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$core_x0 + $edge_gap + ($column + 1) * $tile_width + $column * $channel}]
  cut_rows [list $x $south_y [expr {$x + $channel}] [expr {$south_y + $tile_height}]] 0
  cut_rows [list $x $north_y [expr {$x + $channel}] $core_y1] 0
}

source flow/top_pins.tcl

# taps, with rows cut around the macros
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2 -halo_width_y 2

source flow/top_grid.tcl

# scan inputs stay open until the chains are stitched after the first placement
check_constraints
source flow/scan_swap.tcl

global_connect
check_supplies
write_db $::env(OUT_DB)
