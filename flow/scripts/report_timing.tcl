# PLACED TIMING AT THE SLOW CORNER
foreach pattern $::env(TIMING_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# SUMMARY
set report $::env(TIMING_OUT)
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

# WORST PATHS
# One path per endpoint, so that the list shows how many endpoints and units miss.
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 \
  >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > [file rootname $report]_paths.txt
