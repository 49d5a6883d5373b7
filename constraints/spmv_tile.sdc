set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core clock
set core_period 1176
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls, which the layout flow may leave free so that shift paths are timed
set test_controls held
if {[info exists ::env(SDC_TEST_CONTROLS)]} {
  set test_controls $::env(SDC_TEST_CONTROLS)
}
if {$test_controls eq "held"} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  # functional mode runs with scan and test mode off, shift mode with both on, so the scan
  # muxes and the open clock gates are timed only in the mode that uses them
  set_case_analysis $test_level [get_ports test_mode]
  set_case_analysis $test_level [get_ports scan_en]
}

# spare groups: each gate's enable is tied low, so in function its two flops never clock
# and hold their power-up value. In shift mode the test enable opens the gate, which the
# timer does not see past the tied enable. The layout flow, with the test controls free,
# times the gates as in shift mode.
set spare_gates [get_cells -quiet spare_*_gate]
if {[llength $spare_gates]} {
  if {$mode eq "shift" || $test_controls eq "free"} {
    # the open gate passes the clock as an enable held high would
    set_case_analysis 1 [get_pins spare_*_gate/ENA]
  } else {
    # the scan inputs after the unclocked flops hold their value
    set_case_analysis 0 [get_pins spare_*_dff_*/QN]
  }
}

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
set driver_cell BUFx2_ASAP7_75t_R
if {![info exists ::env(SDC_NO_DRIVER)] || !$::env(SDC_NO_DRIVER)} {
  set_driving_cell -lib_cell $driver_cell -pin Y [get_ports core_clk]
  set_driving_cell -lib_cell $driver_cell -pin Y $data_inputs
}
set_load 10 $data_outputs

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# stream, gather, result, link and test ports
set input_share 0.40
set output_share 0.40
set input_budget [expr {$input_share * $core_period}]
set output_budget [expr {(1.0 - $output_share) * $core_period}]
set_input_delay {*}$outside -max $input_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
