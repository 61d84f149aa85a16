name,figure,value
pdcch_slice,bench_lanes,2
pdcch_slice,bench_symbol_cycles,4067
pdcch_slice,cell_area_um2,10301.9
pdcch_slice,core_area_um2,23618.2
pdcch_slice,die_area_um2,23618.2
pdcch_slice,excepted_endpoints,0
pdcch_slice,exceptions,4
pdcch_slice,hold_slack_ns,0.000906
pdcch_slice,period_ns,0.678
pdcch_slice,power_mw,111.227
pdcch_slice,setup_slack_ns,0.013381
pdcch_slice,slice_height_to_width,1.30008
pdcch_slice,synth_cells,58887
pdcch_slice,timed_endpoints,52886
pdcch_slice,wire_length_um,315718
