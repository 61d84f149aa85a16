name,figure,value
pdcch_slice,bench_lanes,2
pdcch_slice,bench_symbol_cycles,4066
pdcch_slice,cell_area_um2,9850.28
pdcch_slice,core_area_um2,23618.2
pdcch_slice,die_area_um2,23618.2
pdcch_slice,excepted_endpoints,0
pdcch_slice,exceptions,4
pdcch_slice,hold_slack_ns,0.006493
pdcch_slice,period_ns,0.678
pdcch_slice,power_mw,109.736
pdcch_slice,setup_slack_ns,0.007933
pdcch_slice,synth_cells,58697
pdcch_slice,timed_endpoints,52886
pdcch_slice,wire_length_um,309589
