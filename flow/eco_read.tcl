source flow/read_design.tcl
read_def $::env(IN_DEF)

# the layers' resistance and capacitance as the base's stages left them in its database,
# which the extraction reads and the DEF does not carry
source $platform_dir/setRC.tcl

# the core area of the base, which the DEF does not carry
set file [open $::env(IN_CORE)]
lassign [read $file] x0 y0 x1 y1
close $file
[ord::get_db_block] setCoreArea [odb::Rect $x0 $y0 $x1 $y1]
check_placement
write_db $::env(OUT_DB)
