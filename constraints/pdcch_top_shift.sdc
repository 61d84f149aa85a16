source /opt/signoff/sdc.tcl

# SHIFT CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# CLOCK CROSSINGS
# The two shift clocks stay asynchronous; the qualified crossings keep their bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is void across the asynchronous crossing from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound from clk to pclk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold is void across the asynchronous crossing from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# Shift mode: clock gates open and the reset synchronizers bypassed. scan_en is left free, because the tester
# toggles it between shift and capture, so its paths to every scan enable and clock gate test enable are timed
# here with the other inputs, and every flop is timed on both its data and its scan input.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# CORE PORTS
# Outside these ports takes 4 ns of the 10 ns shift period at each end, which leaves 2 ns for the paths from the
# resets, bypassed in test mode, to the ready and APB outputs.
set core_outside [at_mean_arrival clk]
set_input_delay -max 4000 {*}$core_outside [get_ports {re*_valid re*_data* re*_last beam_valid beam_data* llr_tready}]
set_input_delay -min 0 {*}$core_outside [get_ports {re*_valid re*_data* re*_last beam_valid beam_data* llr_tready}]
set_output_delay -max 4000 {*}$core_outside [get_ports {re*_ready beam_ready llr_tvalid llr_tdata* llr_tkeep* llr_tlast llr_tuser*}]
set_output_delay -min 0 {*}$core_outside [get_ports {re*_ready beam_ready llr_tvalid llr_tdata* llr_tkeep* llr_tlast llr_tuser*}]

# APB
set apb_outside [at_mean_arrival pclk]
set_input_delay -max 4000 {*}$apb_outside [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay -min 0 {*}$apb_outside [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay -max 4000 {*}$apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -min 0 {*}$apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr}]

# RESETS
# In shift the tester holds both resets steady; with test_mode they bypass their synchronizers and reach the
# flops' reset gates, so they are timed as inputs of their clocks.
set_input_delay -max 4000 {*}$core_outside [get_ports rst_n]
set_input_delay -min 0 {*}$core_outside [get_ports rst_n]
set_input_delay -max 4000 {*}$apb_outside [get_ports presetn]
set_input_delay -min 0 {*}$apb_outside [get_ports presetn]

# SCAN
# Chains 0 to 34 shift on clk, chain 35 on pclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -max 5000 {*}$core_outside [get_ports $core_scan_in]
set_input_delay -min 0 {*}$core_outside [get_ports $core_scan_in]
set_output_delay -max 5000 {*}$core_outside [get_ports $core_scan_out]
set_output_delay -min 0 {*}$core_outside [get_ports $core_scan_out]
set_input_delay -max 5000 {*}$apb_outside [get_ports {scan_in[35]}]
set_input_delay -min 0 {*}$apb_outside [get_ports {scan_in[35]}]
set_output_delay -max 5000 {*}$apb_outside [get_ports {scan_out[35]}]
set_output_delay -min 0 {*}$apb_outside [get_ports {scan_out[35]}]
set_input_delay -max 5000 {*}$core_outside [get_ports {scan_en test_mode}]
set_input_delay -min 0 {*}$core_outside [get_ports {scan_en test_mode}]
# scan_en also reaches the pclk chain, and hold is void between the two clocks, so it is timed against pclk too.
set_input_delay -max 5000 {*}$apb_outside -add_delay [get_ports scan_en]
set_input_delay -min 0 {*}$apb_outside -add_delay [get_ports scan_en]
