set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
source flow/platform.tcl
set_thread_count $::env(NUM_THREADS)

# reading as in tools/synth.tcl
foreach lib [corner_libs slow] {
  read_liberty $lib
}
foreach lib [concat $sram_libs $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $tech_lef {*}$cell_lefs {*}$sram_lefs
set_dont_use $dont_use_cells
set_tie_cells -high [list [lindex $tie_cells 0] H] -low [list [lindex $tie_cells 1] L]

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# every module kept, so that the cell report counts each unit apart
set_keep_hierarchy -all
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate_cell

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
synthesize -effort $::env(SYNTH_EFFORT)

report_cell_usage > $out/unit_cells.txt
