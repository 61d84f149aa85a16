source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their own delays get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# TEST PINS
# Functional mode: no test bypass.
set_case_analysis 0 [get_ports test_mode]
# The flow leaves scan_en free, so that shift paths get hold repair; sign-off holds it per mode.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
  # Functional mode: no scan shift.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Flow only: scan_en is static in functional mode and its setup is timed at 10 ns in the shift mode,
  # so its paths to every scan-enable pin are not held to the functional clock here.
  set_false_path -setup -from [get_ports scan_en]
}

# DRIVERS AND LOADS
# Views of the slice leave the driver out, because a timing model would count it into every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]
source constraints/pdcch_slice_budgets.sdc

# TEST PIN TIMING
set_input_delay -max 406.8 {*}$outside [get_ports {scan_en test_mode}]
set_input_delay -min 0 {*}$outside [get_ports {scan_en test_mode}]
