# SLICE VIEWS
# One corner a session, so that each view keeps its own corner's clock-to-output.
set ::env(VIEW_WITHOUT_DRIVERS) 1
foreach pattern $::env(VIEW_LIBS) {
  foreach lib [glob $pattern] {
    read_liberty $lib
  }
}
read_db $::env(DB_IN)
read_sdc $::env(VIEW_SDC)
estimate_parasitics -placement
write_timing_model -library_name pdcch_slice_$::env(VIEW_CORNER) -cell_name pdcch_slice \
  $::env(VIEW_DIR)/pdcch_slice_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pdcch_slice.lef
}
