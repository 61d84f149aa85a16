source /opt/signoff/sdc.tcl

# SHIFT CLOCK
create_clock -name clk -period 10000 [get_ports clk]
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
# Shift mode: clock gates open and test bypasses on. scan_en is left free, because the tester toggles it between
# shift and capture, so its paths to every scan enable and clock gate test enable are timed here with the other
# inputs, and every flop is timed on both its data and its scan input.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
# Views of the slice leave the driver out, because a timing model would count it into every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# PORTS
set outside [at_mean_arrival clk]
set_input_delay -max 6000 {*}$outside [all_inputs -no_clocks]
set_input_delay -min 0 {*}$outside [all_inputs -no_clocks]
set_output_delay -max 6000 {*}$outside [all_outputs]
set_output_delay -min 0 {*}$outside [all_outputs]
