name,figure,value
rast_slice,bench_pixels_per_clock,16
rast_slice,bench_write_port_occupancy,1
rast_slice,bench_writeback_tile_cycles,126
rast_slice,cell_area_um2,10474.3
rast_slice,core_area_um2,22796.1
rast_slice,die_area_um2,22796.1
rast_slice,excepted_endpoints,0
rast_slice,exceptions,2
rast_slice,hold_slack_ns,0.004813
rast_slice,period_ns,0.709
rast_slice,power_mw,136.409
rast_slice,setup_slack_ns,0.01754
rast_slice,synth_cells,45328
rast_slice,timed_endpoints,65904
rast_slice,wire_length_um,473037
rast_slice-b0,bench_pixels_per_clock,16
rast_slice-b0,bench_write_port_occupancy,1
rast_slice-b0,bench_writeback_tile_cycles,126
rast_slice-b0,cell_area_um2,10496.2
rast_slice-b0,core_area_um2,22796.1
rast_slice-b0,die_area_um2,22796.1
rast_slice-b0,excepted_endpoints,0
rast_slice-b0,exceptions,2
rast_slice-b0,hold_slack_ns,0.004244
rast_slice-b0,period_ns,0.709
rast_slice-b0,power_mw,136.449
rast_slice-b0,setup_slack_ns,0.017534
rast_slice-b0,synth_cells,45328
rast_slice-b0,timed_endpoints,65904
rast_slice-b0,wire_length_um,472348
