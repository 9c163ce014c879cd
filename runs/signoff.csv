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
rast_slice-b0,bench_pixels_per_clock,16
rast_slice-b0,bench_write_port_occupancy,0.994
rast_slice-b0,bench_writeback_tile_cycles,127
rast_slice-b0,cell_area_um2,10368.7
rast_slice-b0,core_area_um2,22796.1
rast_slice-b0,die_area_um2,22796.1
rast_slice-b0,excepted_endpoints,0
rast_slice-b0,exceptions,2
rast_slice-b0,hold_slack_ns,0.003807
rast_slice-b0,period_ns,0.709
rast_slice-b0,power_mw,133.302
rast_slice-b0,setup_slack_ns,0.020028
rast_slice-b0,synth_cells,45328
rast_slice-b0,timed_endpoints,65072
rast_slice-b0,wire_length_um,475577
