# ROUTED ECO
# The top's setup and hold are repaired on extracted wires of the routed database, with both corners loaded,
# and fill is put back around the new cells. Ends that still miss then get faster cells of the same footprint.
# Clock and tree buffers stay as they are.
set_thread_count $::env(ECO_THREADS)
define_corners slow fast
foreach corner {slow fast} {
  foreach pattern $::env(ECO_[string toupper $corner]_LIBS) {
    foreach lib [glob $pattern] {
      read_liberty -corner $corner $lib
    }
  }
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/top_clock_layers.tcl

# FILL
# Fillers leave no room for buffers; they come back after the repair.
remove_fillers

# REPAIR
source $::env(TOOL_HOOKS)/routed_repair.tcl
source $::env(FLOW_SCRIPTS)/top_eco_vt.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(DB_OUT)
