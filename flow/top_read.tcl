source flow/read_design.tcl

# the tile's own timing view at each corner, with its clock insertion delay
set tile_view_dir $::env(TILE_VIEW_DIR)
if {[llength $timing_corners] > 1} {
  foreach timing_corner $timing_corners {
    read_liberty -corner $timing_corner $tile_view_dir/spmv_tile_$timing_corner.lib
  }
} else {
  read_liberty $tile_view_dir/spmv_tile_$corner.lib
}

read_db $::env(IN_DB)
set block [ord::get_db_block]

# fill masters, of every flavour, since a filler must match the implant of its neighbours;
# the filler placement takes the widest that fits each gap first
set fill_masters {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  foreach vt $vt_flavours {
    lappend fill_masters ${size}_ASAP7_75t_$vt
  }
}
