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

# stages that repair setup and hold load the slow and fast corners together (TIMING_CORNERS)
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  set timing_corners $::env(TIMING_CORNERS)
  define_corners {*}$timing_corners
  foreach timing_corner $timing_corners {
    foreach lib [concat [corner_libs $timing_corner] $sram_libs $macro_libs] {
      read_liberty -corner $timing_corner $lib
    }
  }
} else {
  set timing_corners [list $corner]
  foreach lib [concat [corner_libs $corner] $sram_libs $macro_libs] {
    read_liberty $lib
  }
}
