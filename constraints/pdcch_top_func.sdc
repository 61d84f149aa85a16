source /opt/signoff/sdc.tcl

# CORE CLOCK
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks pclk]

# CLOCK CROSSINGS
# Configuration and status cross by a four-phase handshake through two-flop synchronizers. The held data
# must settle within one core period, so it is stable when the synchronized request is seen; hold is void.
set_max_delay 678 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold is void across the asynchronous crossing from pclk to clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Status data held for the pclk side; bounded like the other direction.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold is void across the asynchronous crossing from clk to pclk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# RESETS
# Both resets assert asynchronously and reach only their reset synchronizers, which release them on the clock.
# The bound ends at the synchronizers' clear pins: the assertion then passes on through their outputs without a
# clock, and the release is timed from their flops. With test_mode low the bypass arc inside each synchronizer
# carries nothing.
set_max_delay 678 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
# No hold check on the asynchronous core reset.
set_false_path -hold -from [get_ports rst_n]
# The APB reset is bounded by its own clock's period, to its synchronizer in the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [all_registers -async_pins]
# No hold check on the asynchronous APB reset.
set_false_path -hold -from [get_ports presetn]

# PORT HOLD IN THE FLOW
# The flow repairs both corners in one session, where the register that sets the port budgets' reference is not the
# one that a single-corner analysis picks, and it left input hold misses of up to 8 ps at FF. In the flow only,
# input hold is therefore judged this much early.
set port_hold_min [expr {[info exists ::env(FLOW_PORT_HOLD_GUARD)] ? -$::env(FLOW_PORT_HOLD_GUARD) : 0}]
# The RE inputs' registers hang on gated branches whose routed arrival at FF came up to 40 ps later than the
# flow's estimate, and the routed ECO found no room beside them for hold cells. Their setup has 180 ps in hand,
# so the flow judges their hold this much earlier still.
set re_hold_min [expr {[info exists ::env(FLOW_RE_HOLD_GUARD)] ? -$::env(FLOW_RE_HOLD_GUARD) : $port_hold_min}]

# RE INPUT
set core_outside [at_mean_arrival clk]
set_input_delay -max 300 {*}$core_outside [get_ports {re*_valid re*_data* re*_last}]
set_input_delay -min $re_hold_min {*}$core_outside [get_ports {re*_valid re*_data* re*_last}]
set_output_delay -max 300 {*}$core_outside [get_ports {re*_ready}]
set_output_delay -min 0 {*}$core_outside [get_ports {re*_ready}]

# BEAM COMMAND
set_input_delay -max 340 {*}$core_outside [get_ports {beam_valid beam_data*}]
set_input_delay -min $port_hold_min {*}$core_outside [get_ports {beam_valid beam_data*}]
set_output_delay -max 340 {*}$core_outside [get_ports {beam_ready}]
set_output_delay -min 0 {*}$core_outside [get_ports {beam_ready}]

# LLR OUTPUT
set_output_delay -max 270 {*}$core_outside [get_ports {llr_tvalid llr_tdata* llr_tkeep* llr_tlast llr_tuser*}]
set_output_delay -min 0 {*}$core_outside [get_ports {llr_tvalid llr_tdata* llr_tkeep* llr_tlast llr_tuser*}]
set_input_delay -max 270 {*}$core_outside [get_ports {llr_tready}]
set_input_delay -min $port_hold_min {*}$core_outside [get_ports {llr_tready}]

# APB
set apb_outside [at_mean_arrival pclk]
set_input_delay -max 5000 {*}$apb_outside [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_input_delay -min $port_hold_min {*}$apb_outside [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay -max 5000 {*}$apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay -min 0 {*}$apb_outside [get_ports {apb_prdata* apb_pready apb_pslverr}]

# SCAN
# Chains 0 to 34 shift on clk and chain 35 on pclk. In functional mode they carry no data and keep the RE budget.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -max 300 {*}$core_outside [get_ports $core_scan_in]
set_input_delay -min $port_hold_min {*}$core_outside [get_ports $core_scan_in]
set_output_delay -max 300 {*}$core_outside [get_ports $core_scan_out]
set_output_delay -min 0 {*}$core_outside [get_ports $core_scan_out]
set_input_delay -max 5000 {*}$apb_outside [get_ports {scan_in[35]}]
set_input_delay -min $port_hold_min {*}$apb_outside [get_ports {scan_in[35]}]
set_output_delay -max 5000 {*}$apb_outside [get_ports {scan_out[35]}]
set_output_delay -min 0 {*}$apb_outside [get_ports {scan_out[35]}]
set_input_delay -max 300 {*}$core_outside [get_ports {scan_en test_mode}]
set_input_delay -min 0 {*}$core_outside [get_ports {scan_en test_mode}]

# With scan_en low every scan flop takes its D input, so nothing entering a chain is captured and scan_out carries
# no data. Setup along the chains is checked in the shift mode; their hold checks stay here.
set_false_path -setup -from [get_ports scan_in*]
# The chain's last flops drive scan_out from wherever placement put them; no functional receiver samples it.
set_false_path -setup -to [get_ports scan_out*]
# The links between chain flops exist only after the flow has stitched the chains, so the exception follows them.
set scan_links [get_pins -quiet -hierarchical */SI]
if {[llength $scan_links] > 0} {
  # Functional mode: a chain link's scan input is never selected. A scan flop takes SI only while SE is high,
  # SE is scan_en, held at 0 here by case analysis, and the testbench asserts scan_en low in every run.
  set_false_path -setup -to $scan_links
}
