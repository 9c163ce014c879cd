name,figure,value
rast_slice,bench_pixels_per_clock,32
rast_slice,bench_write_port_occupancy,0.994
rast_slice,bench_writeback_tile_cycles,127
rast_slice,cell_area_um2,11557.1
rast_slice,core_area_um2,24794.9
rast_slice,die_area_um2,24794.9
rast_slice,excepted_endpoints,0
rast_slice,exceptions,2
rast_slice,hold_slack_ns,0.006746
rast_slice,period_ns,0.709
rast_slice,power_mw,141.058
rast_slice,setup_slack_ns,0.01967
rast_slice,synth_cells,53245
rast_slice,timed_endpoints,72200
rast_slice,wire_length_um,457802
