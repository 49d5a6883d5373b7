source flow/platform.tcl
source flow/checks.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs $::env(MACRO_LEFS)] {
  read_lef $lef
}

# the SRAMs have a typical view only, which stands in at every corner
set macro_libs $::env(MACRO_SLOW_LIBS)
if {[info exists ::env(MACRO_LIBS)]} {
  set macro_libs $::env(MACRO_LIBS)
}
foreach lib [concat [corner_libs $corner] $sram_libs $macro_libs] {
  read_liberty $lib
}
