source $::env(FLOW_SCRIPTS)/analysis_session.tcl

# The self-test edits the database in memory here, so that a stage loses its registers.
if {[info exists ::env(ANALYSIS_EDIT)]} {
  source $::env(ANALYSIS_EDIT)
}

# ROUND TRIP STAGES IN THE TOP
# Setup slack into each stage's registers. A first capture in a pattern splits the stage by slice. A stage that
# matches no register, or whose registers no path reaches, stops the session.
set stages {
  cycle_1_spine_input {^u_spine\.g_slice\[(\d)\]\.sum_(?:q|tag_q|valid_q)}
  cycle_2_cpe_registers {^u_spine\.u_cpe\.g_slice\[(\d)\]\.g_panel\[\d\]\.hold_[iq]\[}
  cycle_3_pair_sums {^u_spine\.u_cpe\.g_total\[\d\]\.half_(?:plus|minus)_[iq]\[}
  cycle_4_totals {^u_spine\.u_cpe\.(?:total|negated)_[iq]\[}
  cycle_5_normalization {\.u_cordic\.(?:short_[iq]|negative_i|zero_q)}
  cycle_6_octant_fold {\.u_cordic\.fold_}
  cycle_7_iteration_0 {\.u_cordic\.(?:(?:x|y|mirror|zero)\[1\]|octant)}
  cycle_8_iteration_1 {\.u_cordic\.(?:x|y|z|mirror|zero)\[2\]}
  cycle_9_iteration_2 {\.u_cordic\.(?:x|y|z|mirror|zero)\[3\]}
  cycle_10_iteration_3 {\.u_cordic\.(?:x|y|z|mirror|zero)\[4\]}
  cycle_11_iteration_4 {\.u_cordic\.(?:x|y|z|mirror|zero)\[5\]}
  cycle_12_iteration_5 {\.u_cordic\.(?:x|y|z|mirror|zero)\[6\]}
  cycle_13_iteration_6 {\.u_cordic\.(?:x|y|z|mirror|zero)\[7\]}
  cycle_14_iteration_7 {\.u_cordic\.(?:x|y|z|mirror|zero)\[8\]}
  cycle_15_iteration_8 {\.u_cordic\.phase_high\[}
  cycle_16_repeater {^u_spine\.g_slice\[(\d)\]\.corr_(?:phase|tag|valid)_q}
}
set paths_file [file rootname $::env(ANALYSIS_OUT)]_paths.txt
file delete $paths_file
foreach {stage pattern} $stages {
  set groups [cells_matching $pattern]
  if {![dict size $groups]} {
    error "analysis: no registers of $stage in $::env(ANALYSIS_DB)"
  }
  set worst none
  dict for {group cells} $groups {
    set slack [worst_slack_to $cells max]
    if {$slack eq "none"} {
      error "analysis: no path into the registers of $stage (group $group)"
    }
    if {$group ne "all"} {
      figure stage_${stage}_slice${group}_setup_ps $slack
    }
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  figure stage_${stage}_registers [llength [concat {*}[dict values $groups]]]
  figure stage_${stage}_setup_ps $worst
  report_checks -to [concat {*}[dict values $groups]] -path_delay max -digits 1 >> $paths_file
}

# The slice's port registers of cycle 17, seen through the slice's timing view at its input pins.
set slices [get_cells -filter "ref_name == pdcch_slice" *]
if {[llength $slices] != 4} {
  error "analysis: [llength $slices] slice instances in $::env(ANALYSIS_DB), not 4"
}
foreach inst $slices {
  set name [get_full_name $inst]
  set slack [worst_slack_to [get_pins $name/cpe_corr_*] max]
  if {$slack eq "none"} {
    error "analysis: no path into the correction pins of $name"
  }
  figure stage_cycle_17_pins_${name}_setup_ps $slack
}
figure unannotated_drivers [unannotated_count]
close $report
