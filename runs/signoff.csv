name,figure,value
pdcch_slice,bench_lanes,2
pdcch_slice,bench_symbol_cycles,4067
pdcch_slice,cell_area_um2,10226.7
pdcch_slice,core_area_um2,23618.2
pdcch_slice,die_area_um2,23618.2
pdcch_slice,excepted_endpoints,0
pdcch_slice,exceptions,3
pdcch_slice,hold_slack_ns,0.008662
pdcch_slice,period_ns,0.678
pdcch_slice,power_mw,111.066
pdcch_slice,setup_slack_ns,0.007302
pdcch_slice,slice_height_to_width,1.30008
pdcch_slice,synth_cells,58887
pdcch_slice,timed_endpoints,65504
pdcch_slice,wire_length_um,313814
pdcch_top,bench_lanes,2
pdcch_top,bench_symbol_cycles,4067
pdcch_top,cell_area_um2,10810.1
pdcch_top,core_area_um2,119465
pdcch_top,die_area_um2,119549
pdcch_top,excepted_endpoints,21736
pdcch_top,exceptions,19
pdcch_top,hold_slack_ns,0.00302
pdcch_top,max_delays_ns,10.678
pdcch_top,period_ns,0.678
pdcch_top,power_mw,460.966
pdcch_top,setup_slack_ns,0
pdcch_top,symbol_cycles_at_four_lanes,2033.5
pdcch_top,synth_cells,51395
pdcch_top,timed_endpoints,52484
pdcch_top,wire_length_um,625212
