set_thread_count $::env(HANDOFF_THREADS)
foreach pattern $::env(HANDOFF_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)

# Port delays count from the register nearest the tree's mean arrival, which needs the built tree and its wires.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_sdc -no_timestamp $::env(SDC_OUT)
