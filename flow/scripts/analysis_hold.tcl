source $::env(FLOW_SCRIPTS)/analysis_session.tcl

# HOLD ACROSS EACH SLICE'S BOUNDARY
# Slice to spine starts at the slice's output pins, spine to slice ends at its input pins, both through its view.
# Paths between a slice and a top port are kept apart: in the functional mode they are the scan ports, whose case
# values the view cannot see.
set margin $::env(ANALYSIS_HOLD_MARGIN)
set spine_data [all_registers -data_pins]
set spine_clocks [all_registers -clock_pins]
set paths_file [file rootname $::env(ANALYSIS_OUT)]_paths.txt
file delete $paths_file
set slices [get_cells -filter "ref_name == pdcch_slice" *]
if {![llength $slices]} {
  error "analysis: no pdcch_slice instance in $::env(ANALYSIS_DB)"
}
foreach inst $slices {
  set name [get_full_name $inst]
  set outputs [get_pins -filter "direction == output" $name/*]
  set inputs [get_pins -filter "direction == input" $name/*]
  set classes [list slice_to_spine [list -from $outputs -to $spine_data] \
                 spine_to_slice [list -from $spine_clocks -to $inputs] \
                 port_to_slice [list -from [all_inputs] -to $inputs] \
                 slice_to_port [list -from $outputs -to [all_outputs]]]
  foreach {direction options} $classes {
    set under [llength [find_timing_paths {*}$options -path_delay min -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max $margin]]
    set path [lindex [find_timing_paths {*}$options -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      figure hold_${name}_${direction}_ps none
      continue
    }
    figure hold_${name}_${direction}_ps [get_property $path slack]
    figure hold_${name}_${direction}_under_margin $under
    figure hold_${name}_${direction}_worst_path [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]
    if {$direction eq "slice_to_spine"} {
      report_checks {*}$options -path_delay min -format full_clock_expanded -digits 1 >> $paths_file
    }
  }
}
figure hold_margin_ps $margin
figure unannotated_drivers [unannotated_count]
close $report
