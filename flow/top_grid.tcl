# M8 and M9 have no resistance in the platform's wire values
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 straps down to them and to the tiles, and the mesh on M8 and M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
# M8 and M9 straps stay under the 2 um maximum width, so the mesh is made dense instead: at
# 1.6 um on a 25 um pitch it took 2.5 of the 3.6% drop with bumps over the whole die
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 2.2 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts stand 45 nm apart at least; the default arrays put them 34 nm apart (top run 07)
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# the default via arrays break the cut spacing between M8 and M9
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 straps meet the M7 straps; V6 cuts need a wider pitch than pdngen gives
define_pdn_grid -name tiles -macro -cells spmv_tile -voltage_domains CORE -halo 1.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: their M4 supply straps meet the M7 straps through a via stack
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram_256x128} -voltage_domains CORE -halo 2.0
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch {0.08 0.08}

pdngen
