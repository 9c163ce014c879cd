# FLOORPLAN
set core_x_step 0.432                ;# site width and M5 pitch in step
set core_y_step 0.27                 ;# row height; the slice has no pins on M4
set min_routing_layer M2
set max_routing_layer M7

# SLICES
set block_master rast_slice
set slice_columns 4
set head_channel 12.0                ;# port registers, feeder, gather head, ring node
set spine_channel 12.0               ;# record broadcast, writeback chains, reset tree, clock trunk
set column_channel 12.0              ;# repeaters of the long top nets
set east_channel 12.0
set outer_channel 12.0               ;# shader link repeaters, and the head's overflow over column 0
set max_channel 12.0
set allowed_orientations {R0 MX}
set macro_halo 1.0
set row_min_width 2.0

# TRACKS
# The M6 tracks start 0.016 um above the die edge, which put the via onto the nearest track of the
# north row's shader pins (326.076 to 326.16 um) within 0.02 um of the slice's blockage. A via's M5
# reaches 0.036 um on either side of its track, and at 0.028 um every pin edge of the slices
# (11.88, 163.08, 174.96 and 326.16 um) keeps its vias on the pin or clear of the slice.
set signal_track_offsets {M6 0.028}

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set pin_layers_west {M4 M6}          ;# both horizontal layers, M6 pins clear of the mesh straps
set pin_min_tracks 2
set pin_min_tracks_west 3           ;# the port registers beside the fabric pins fill the west channel at 2
set pins_clock_corner {clk}
set clock_pin_offset 3.0
set pins_west {ring_in* scan_* rst_n fab_ar* fab_r* fab_w* fab_aw* fab_b* ring_*}
set pins_west_ready {fab_arready fab_rready fab_wready fab_awready fab_bready}
set pins_shader {sh*}

# POWER
set rail_layers {M1 M2}               ;# followpins on both, joined along their length
set strap_layer M5
set strap_width 0.12
set strap_pitch 3.456                 ;# each net, so five or six straps cross every vertical channel
set strap_offset 0.972                ;# strap centres on M5 tracks
set mesh_layers {M6 M7}
set mesh_widths {0.288 0.288}
set mesh_pitches {10.8 10.8}
set mesh_offsets {2.7 2.7}
set slice_pair_spacing 0.072          ;# wide-metal M6 spacing within a pair over a slice
set slice_band_pairs 3                ;# pairs of M6 straps along the slice pins' midline
set slice_band_step 0.46              ;# pdngen drops a strap of a second stripe set nearer than 0.17 um to the first
set slice_edge_clearance 1.0          ;# from a slice's pin edge to the nearest M6 strap over the slice
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# SCAN
set scan_pin_edge W
set scan_clock_chains {clk {0 1 2 3 4 5 6 7} ring_clk {8}}
set scan_block_order {0 1 2 3 7 6 5 4}  ;# south row west to east, then north row back
set scan_block_chains {0 1 2 3 4 5 6 7}
set scan_blocks_first 1              ;# slices ahead of the top's own flops, which end at the west edge
set sync_first_stage {*.stage1$*}

# PLACEMENT
set place_density 0.60
set west_channel_density 60           ;# percent, in global placement only

# TIMING REPAIR
set placement_repair_timing 1
set placement_setup_margin 5

# CLOCK TREE
# A trunk of placed inverters carries the clock from the port to one slice tap per column and to
# register taps in the spine, below which the tree builder hangs the top's own flip-flops. Their
# trees are held to the slice registers, which are clocked the latency of the slice's timing view
# after the slice pins. The ring clock gets its tree from its port, as without a trunk. The trunk
# and the register trees use SLVT cells, which keep the insertion delay under 500 ps.
set clock_port clk
set clock_wire_layer M5                ;# the register trees route low in the channels, not on M7
set clock_min_layer M4
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_max_skew 60
set clock_latency_aim 650
set clock_tree_trials {30 BUFx12_ASAP7_75t_L 60 BUFx12_ASAP7_75t_L}
set clock_gate_sizes {0 ICGx4_ASAP7_75t_L 32 ICGx5_ASAP7_75t_L 96 ICGx8DC_ASAP7_75t_L}
set clock_gate_direct_sinks 16           ;# registers that a gate drives without a tree below it
set clock_gate_group_span 30             ;# widest spread of such a gate's registers, um
set clock_trunk 1
set clock_trunk_cell INVx13_ASAP7_75t_SL
set clock_trunk_buffer BUFx16f_ASAP7_75t_SL
set clock_trunk_hop 120              ;# longest step between trunk cells, um
set clock_trunk_layers M6-M7
set clock_trunk_rule_scale 2         ;# width and spacing of the trunk wires
set clock_trunk_tree_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_trunk_tree_root BUFx24_ASAP7_75t_SL
set clock_trunk_tree_leaf BUFx12_ASAP7_75t_SL
set clock_trunk_delay_cell BUFx12_ASAP7_75t_SL
set clock_trunk_delay_step 21        ;# delay of one such cell, ps
set clock_trunk_slice_lead 15        ;# slice registers ahead of the top registers, ps
set clock_trunk_balance_rounds 12
set block_clock_pin clk
set macro_clock_pins {}
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_tap_buffer BUFx16f_ASAP7_75t_L
set macro_clock_lead 0
set macro_branch_guess 60
set macro_tap_cost 0.1
set macro_wire_delay 0.25
set macro_clock_rounds 0
set macro_clock_tolerance 5

# REPAIR BEHIND THE TREE
set scan_enable_port scan_en
set tree_setup_margin 5
set hold_margin 2
set hold_buffer_percent 10
# The thin-cell bar also takes the kit's delay cells. The fabric inputs need about 70 ps of hold
# delay at FF each, and with buffers alone the repair put about 9,000 cells into the head's
# channels where it puts about 5,300 with these.
set hold_delay_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set routing_adjustment 0.25
# The spine west of the middle is 80% full of cells and overflows in global route. The layout
# goes on to detailed route and sign-off with the overflow, so that every class of violation is
# known, and the router's passes are bounded.
set route_allow_congestion 1
set route_iterations 4                ;# the fifth pass alone took 16 minutes on the R18 placement
# Repair on the overflowed global routes ran for over 35 minutes without an end, so the top
# goes to detailed route with its placement repair, and the ECO stage repairs on extracted wires.
set route_repair 0
set route_setup_margin 3
# While the route leaves violations by the hundred thousand, an ECO round would only reroute
# the broken layout, so the top takes none.
set eco_rounds 0
set eco_setup_margin 2
set route_slew_margin 20

# FINISH
# Extraction keeps the shorted nets of the unclosed route, so that timing and sign-off can read
# the rest of the layout.
set extraction_allow_faults 1
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# TARGETS
set insertion_limit 650
set skew_limit 120
set clock_slew_limit 60
set macro_clock_window 15
set hold_share_limit 7
set hold_share_aim 4
set slvt_share_limit 25
set slvt_share_aim 15
