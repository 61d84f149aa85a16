source $::env(FLOW_SCRIPTS)/clock_tree_util.tcl

# TREE AS BUILT
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own on the register tree, hung where the memory is clocked the lead ahead
# of the registers' mean arrival. The lead buys hold at the memory inputs (50 ps in their views) with setup slack that
# the memory outputs gain back.
if {[info exists ::cts_memory_pins] && [llength $::cts_memory_pins]} {
  set register_mean [register_mean_arrival]
  set target [expr {$register_mean - $::env(CTS_MEMORY_LEAD)}]
  set nets [clock_tree_nets [[[ord::get_db_block] findBTerm clk] getNet]]
  puts [format "register tree: %d nets, mean register arrival %.1f ps, memory target %.1f ps" \
          [llength $nets] $register_mean $target]
  set memories {}
  foreach pin $::cts_memory_pins {
    dict lappend memories [lindex $pin 0] [lindex $pin 1]
  }
  set index 0
  dict for {inst_name mterm_names} $memories {
    hang_memory_clock $inst_name $mterm_names $nets $target $::env(CTS_MEMORY_BUFFER) $index
    incr index
  }
  global_connect
}

# PORT REGISTERS
if {[info exists ::env(CTS_PORT_WINDOW)]} {
  report_port_register_window $::env(CTS_PORT_WINDOW)
}

# CONSTRAINTS AFTER THE TREE
# Port budgets follow the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_AFTER_CTS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
