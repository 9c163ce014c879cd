# FLOORPLAN
set utilization 0.62
set aspect_ratio 1.0
set core_x_step 0.432                ;# site width and M5 pitch in step
set core_y_step 2.16                 ;# row height and M4 pitch in step
set min_routing_layer M2
set max_routing_layer M5

# MACROS
set record_buffers {u_rec_buf0 u_rec_buf1}
set color_banks {u_color_bank0 u_color_bank1 u_color_bank2 u_color_bank3}
set depth_banks {u_depth_bank0 u_depth_bank1 u_depth_bank2 u_depth_bank3}
set allowed_orientations {R0 MY MX R180}
set macro_halo 2.0
set pin_channel 15.0
set depth_pair_channel 20.0
set color_stack_gap 4.0              ;# between the record SRAM and the color stack below it
set pin_wall_blockage_depth 4.0
set pin_wall_blockage_density 40
set row_min_width 14.0               ;# shorter row pieces get no tap, so they get no cells

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_min_tracks 3
set pins_north_west {wb_data[0:127] wb_req wb_credit wb_valid wb_last wb_depth bin_* rec_data[0:127] rec_valid}
set pins_north_middle {clk}
set pins_north_east {rec_data[128:255] rec_credit cfg_* stat_* rst_n scan_en wb_data[128:255]}
set pins_south {sh_r_data[0:67] sh_r_valid sh_r_ready sh_q_* sh_r_data[68:135]}
set pins_scan {scan_in scan_out}       ;# one pair above each chain's stripe
set scan_pin_edge N

# POWER
set rail_layer M1
set strap_layer M5
set strap_width 0.216
set strap_pitch 7.2
set strap_offset 1.8
set macro_power_layer M4
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_chains 8
set scan_clock_chains {clk {0 1 2 3 4 5 6 7}}
set scan_block_order {}
set scan_block_chains {}
set sync_first_stage {*.stage1$*}

# PLACEMENT
set place_density 0.85                ;# a dense start kept the late paths of the back end short
