name,figure,value
rast_slice,bench_pixels_per_clock,16
rast_slice,bench_write_port_occupancy,1
rast_slice,bench_writeback_tile_cycles,128
rast_slice,cell_area_um2,10287.2
rast_slice,core_area_um2,22796.1
rast_slice,die_area_um2,22796.1
rast_slice,excepted_endpoints,0
rast_slice,exceptions,2
rast_slice,hold_slack_ns,0.00198
rast_slice,period_ns,0.709
rast_slice,power_mw,133.21
rast_slice,setup_slack_ns,0.030313
rast_slice,synth_cells,45328
rast_slice,timed_endpoints,65072
rast_slice,wire_length_um,473242
