# SLICE VIEWS
# One corner a session, so that each view keeps its own corner's clock-to-output.
set ::env(VIEW_WITHOUT_DRIVERS) 1
foreach pattern $::env(VIEW_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)

# Views of a slice with its tree carry the slice's own insertion in every clock arc, because the top's tree
# clocks the spine late by that much.
set built [expr {$::env(VIEW_STAGE) ni {floorplan place}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$built} {
  set_propagated_clock [all_clocks]
}
if {$::env(VIEW_STAGE) in {route final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  # Timing sees the extraction only through a written and re-read SPEF.
  set spef $::env(VIEW_DIR)/pdcch_slice_$::env(VIEW_CORNER).spef
  write_spef $spef
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name pdcch_slice_$::env(VIEW_CORNER) -cell_name pdcch_slice \
  $::env(VIEW_DIR)/pdcch_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pdcch_slice.lef
}
