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
# Setup slack into each stage's registers. The port registers of cycle 17 are judged at the top through the
# slice's view, because their paths start outside the slice, so only their count is taken here.
set stages {
  accumulator {^u_chest\.u_cpe\.sum_[iq]\[}
  cycle_0_port_register {^u_ctrl\.cpe_sum}
  cycle_18_distribution {^u_ctrl\.phi\[}
  cycle_19_derotator {^u_derot\.g_lane\[\d\]\.phase_q\[}
}
foreach {stage pattern} $stages {
  set cells [concat {*}[dict values [cells_matching $pattern]]]
  if {![llength $cells]} {
    error "analysis: no registers of $stage in $::env(ANALYSIS_DB)"
  }
  set slack [worst_slack_to $cells max]
  if {$slack eq "none"} {
    error "analysis: no path into the registers of $stage"
  }
  figure stage_${stage}_registers [llength $cells]
  figure stage_${stage}_setup_ps $slack
}

set port_registers [concat {*}[dict values [cells_matching {^cpe_corr_(?:phase|tag|valid)_q}]]]
if {![llength $port_registers]} {
  error "analysis: no registers of cycle_17_port_register in $::env(ANALYSIS_DB)"
}
figure stage_cycle_17_port_register_registers [llength $port_registers]
figure unannotated_drivers [unannotated_count]
close $report
