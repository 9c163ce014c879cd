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
set depth_west_wall_shift 0.378      ;# banks with pins on the west side stand seven sites off the phase of the others
set color_stack_gap 4.0              ;# between the record SRAM and the color stack below it
set pin_wall_blockage_depth 4.0
set pin_wall_blockage_density 40
set row_min_width 14.0               ;# shorter row pieces get no tap, so they get no cells

# PINS
# The north edge faces the spine and the south edge the outer channel. Each side's pins are spread
# over its whole free length, on M5 alone where three tracks a pin fit and on M3 as well where not.
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_layers {M5 M3}
set pin_min_tracks 3
set pin_access_depth 15.0            ;# no pin behind a macro nearer its edge than this, so the record SRAMs stand this far down
set pin_pocket_width 20.0            ;# nor in a narrower gap between two such macros
set pins_north_west {cfg_clear_color bin_* stat_* rec_credit rec_valid rec_data[0:127]}
set pins_north_middle {clk}
set pins_north_east {rst_n scan_en cfg_* rec_data[128:255]}
set pins_south {wb_data[0:127] wb_req wb_credit wb_valid wb_last wb_depth sh_r_data[0:67] sh_r_valid sh_r_ready sh_q_* sh_r_data[68:135] wb_data[128:255]}
set pins_scan {scan_in scan_out}       ;# each pair between two buses, near its chain's stripe
set scan_pin_edge N

# POWER
set rail_layers {M1 M2}               ;# followpins on both, joined along their length
set strap_layer M5
set strap_width 0.12
set strap_pitch 2.592                 ;# each net, so three straps of each cross every bank
set strap_offset 1.308                ;# strap centres on M5 tracks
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
set port_cell_limit 4                 ;# cells on a pin's net that are held beside the pin
set port_band_depth 6.0
set port_pull_limit 40.0              ;# farthest cell on a pin's net before legalization

# TIMING REPAIR
set placement_setup_margin 5

# CLOCK TREE
set clock_port clk
set clock_wire_layer M5
set clock_min_layer M4
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set clock_latency_aim 250             ;# last flip-flop, with OCV
set clock_tree_trials {30 BUFx16f_ASAP7_75t_SL 30 BUFx12_ASAP7_75t_SL 100 BUFx12_ASAP7_75t_SL 60 BUFx24_ASAP7_75t_SL}   ;# cluster diameter and leaf buffer
# Each enable's registers are shared out by place among copies of its gate, at most 16 within
# 30 um to a copy, which drives them without a tree of its own. Behind a gate of up to 96
# registers the tree builder put two or three buffer levels, which the whole tree was balanced to,
# and the slice missed its 250 ps share of the insertion delay and its 60 ps of skew.
set clock_gate_direct_sinks 16          ;# registers that a gate drives without a tree below it
set clock_gate_group_span 30            ;# widest spread of such a gate's registers, um
set clock_gate_sizes {0 ICGx8DC_ASAP7_75t_L}   ;# least flip-flops behind the gate, and its cell
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_tap_buffer BUFx12_ASAP7_75t_SL
set macro_clock_lead 40               ;# macro clock pins ahead of the register mean, for the macros' input hold
set macro_branch_guess 60
set macro_tap_cost 0.1                ;# ps per um, to keep the branches short
set macro_tap_reach 90                ;# longest branch wire, um; an 83 um one reached a 57 ps edge at its buffer once routed
set macro_wire_delay 0.25             ;# ps per um of branch wire, for the first guess
set macro_clock_rounds 6
set macro_clock_tolerance 5

# REPAIR BEHIND THE TREE
set scan_enable_port scan_en
set tree_setup_margin 5
set hold_margin 2
set hold_buffer_percent 10

# ROUTING
set routing_adjustment 0.25
set route_allow_congestion 0
set route_iterations 64
set route_repair 1
set route_setup_margin 3
set eco_rounds 3
set eco_setup_margin 2
set clock_edge_margin 3                ;# routed clock nets whose loads see an edge within this of the limit get a buffer
set route_slew_margin 20

# FINISH
set extraction_allow_faults 0
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# TARGETS
set insertion_limit 250
set skew_limit 60
set clock_slew_limit 60
set macro_clock_window 15
set hold_share_limit 7
set hold_share_aim 4
set slvt_share_limit 25
set slvt_share_aim 15
set final_utilization_limit 75
