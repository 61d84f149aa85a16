# NETLIST AND PARASITICS OF ONE LEVEL
set_thread_count $::env(EXPORT_THREADS)
foreach pattern $::env(EXPORT_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)

# Fill, decap and tap cells have no timing view and carry no signal.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
    }]
    if {![$master isBlock] && [llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# PARASITICS
# ASAP7 has one set of extraction rules, so one file serves the slow and the fast corner.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
switch $::env(EXPORT_PARASITICS) {
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(SPEF_OUT)
  }
  placement {
    # Wires estimated from placement stand in for extraction only until the level is routed.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  }
  default {
    error "EXPORT_PARASITICS must be extraction or placement, not $::env(EXPORT_PARASITICS)"
  }
}
