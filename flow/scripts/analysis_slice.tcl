source $::env(FLOW_SCRIPTS)/analysis_session.tcl

# SLICE CLOCK TREE
set arrivals [lsort -real [lmap pin [register_clock_pins] {get_property $pin arrival_max_rise}]]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
figure slice_registers [llength $arrivals]
figure slice_insertion_min_ps [lindex $arrivals 0]
figure slice_insertion_max_ps [lindex $arrivals end]
figure slice_insertion_mean_ps $mean
figure slice_skew_ps [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]

# ROUND TRIP STAGES IN THE SLICE
# Setup slack into each stage's registers. The port registers of cycle 16 are judged at the top through the
# slice's view, because their paths start outside the slice.
set stages {
  accumulator {^u_chest\.u_cpe\.sum_[iq]\[}
  cycle_0_port_register {^u_ctrl\.cpe_sum}
  cycle_17_distribution {^u_ctrl\.phi\[}
  cycle_18_derotator {^u_derot\.g_lane\[\d\]\.phase_q\[}
}
foreach {stage pattern} $stages {
  set cells [concat {*}[dict values [cells_matching $pattern]]]
  if {![llength $cells]} {
    error "analysis: no registers of $stage in $::env(ANALYSIS_DB)"
  }
  figure stage_${stage}_registers [llength $cells]
  figure stage_${stage}_setup_ps [worst_slack_to $cells max]
}
figure stage_cycle_16_port_register_registers [llength [concat {*}[dict values [cells_matching {^cpe_corr_(?:phase|tag|valid)_q}]]]]
figure unannotated_drivers [unannotated_count]
close $report
