# The level's own synthesis script, run again with the stages and hints that the
# equivalence check needs. The netlist must come out as the flow's, which the make
# target compares, because hints only fit the netlist of their own run.
set hints_dir $::env(HINTS_DIR)
file mkdir $hints_dir

rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain {*}$args -stages $::hints_dir
}

source tools/synth.tcl
write_hints $hints_dir
