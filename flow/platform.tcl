set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# threshold flavours, the first gives taps, ties and fill
set vt_flavours {R L SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set sram_masters {fakeram_256x64 fakeram_256x128}
set sram_lefs [lmap name $sram_masters { string cat $platform_dir/lef/$name.lef }]
set sram_libs [lmap name $sram_masters { string cat $lib_dir/$name.lib }]

# standard cell libraries by corner
array set corner_code {slow SS typical TT fast FF}
proc corner_libs {corner} {
  global lib_dir vt_flavours corner_code
  set code $corner_code($corner)
  set libs {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      set date [expr {$group eq "INVBUF" ? 220122 : 211120}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${code}_nldm_${date}.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  return $libs
}

# DFFHQx4 has no scan twin, the thin xp cells crowd the pins, and scan flops, latches and
# flops with asynchronous pins stay out of the netlist until the scan swap
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate_cell ICGx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
