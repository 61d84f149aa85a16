# CORE CLOCK
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# TEST PINS
# Functional mode: no scan shift.
set_case_analysis 0 [get_ports scan_en]

# PORTS
# Unit synthesis only. The unit's inputs and outputs meet registers of pdcch_spine a short wire away,
# so 150 ps stands for their clock-to-output and wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay 150 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 150 -clock clk [all_outputs]
