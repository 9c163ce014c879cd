// Tile rasterizer top: bin feeder, writeback gather, register ring and eight slices.
module rast_top
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out,

  // BIN FEEDER, AXI4 READ
  output logic                 fab_arvalid,
  input  logic                 fab_arready,
  output logic [3:0]           fab_arid,
  output logic [ADDR_W-1:0]    fab_araddr,
  output logic [7:0]           fab_arlen,
  output logic [2:0]           fab_arsize,
  output logic [1:0]           fab_arburst,
  output logic [3:0]           fab_arcache,
  output logic [2:0]           fab_arprot,
  input  logic                 fab_rvalid,
  output logic                 fab_rready,
  input  logic [3:0]           fab_rid,
  input  logic [255:0]         fab_rdata,
  input  logic [1:0]           fab_rresp,
  input  logic                 fab_rlast,

  // WRITEBACK, AXI4 WRITE
  output logic                 fab_awvalid,
  input  logic                 fab_awready,
  output logic [3:0]           fab_awid,
  output logic [ADDR_W-1:0]    fab_awaddr,
  output logic [7:0]           fab_awlen,
  output logic [2:0]           fab_awsize,
  output logic [1:0]           fab_awburst,
  output logic [3:0]           fab_awcache,
  output logic [2:0]           fab_awprot,
  output logic                 fab_wvalid,
  input  logic                 fab_wready,
  output logic [511:0]         fab_wdata,
  output logic [63:0]          fab_wstrb,
  output logic                 fab_wlast,
  input  logic                 fab_bvalid,
  output logic                 fab_bready,
  input  logic [3:0]           fab_bid,
  input  logic [1:0]           fab_bresp,

  // REGISTER RING
  input  logic                 ring_in_valid,
  input  logic [63:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [63:0]          ring_out_data,

  // SHADER LINK 0
  output logic                 sh0_q_valid,
  input  logic                 sh0_q_ready,
  output logic [SH_Q_W-1:0]    sh0_q_data,
  input  logic                 sh0_r_valid,
  output logic                 sh0_r_ready,
  input  logic [SH_R_W-1:0]    sh0_r_data,
  // SHADER LINK 1
  output logic                 sh1_q_valid,
  input  logic                 sh1_q_ready,
  output logic [SH_Q_W-1:0]    sh1_q_data,
  input  logic                 sh1_r_valid,
  output logic                 sh1_r_ready,
  input  logic [SH_R_W-1:0]    sh1_r_data,
  // SHADER LINK 2
  output logic                 sh2_q_valid,
  input  logic                 sh2_q_ready,
  output logic [SH_Q_W-1:0]    sh2_q_data,
  input  logic                 sh2_r_valid,
  output logic                 sh2_r_ready,
  input  logic [SH_R_W-1:0]    sh2_r_data,
  // SHADER LINK 3
  output logic                 sh3_q_valid,
  input  logic                 sh3_q_ready,
  output logic [SH_Q_W-1:0]    sh3_q_data,
  input  logic                 sh3_r_valid,
  output logic                 sh3_r_ready,
  input  logic [SH_R_W-1:0]    sh3_r_data,
  // SHADER LINK 4
  output logic                 sh4_q_valid,
  input  logic                 sh4_q_ready,
  output logic [SH_Q_W-1:0]    sh4_q_data,
  input  logic                 sh4_r_valid,
  output logic                 sh4_r_ready,
  input  logic [SH_R_W-1:0]    sh4_r_data,
  // SHADER LINK 5
  output logic                 sh5_q_valid,
  input  logic                 sh5_q_ready,
  output logic [SH_Q_W-1:0]    sh5_q_data,
  input  logic                 sh5_r_valid,
  output logic                 sh5_r_ready,
  input  logic [SH_R_W-1:0]    sh5_r_data,
  // SHADER LINK 6
  output logic                 sh6_q_valid,
  input  logic                 sh6_q_ready,
  output logic [SH_Q_W-1:0]    sh6_q_data,
  input  logic                 sh6_r_valid,
  output logic                 sh6_r_ready,
  input  logic [SH_R_W-1:0]    sh6_r_data,
  // SHADER LINK 7
  output logic                 sh7_q_valid,
  input  logic                 sh7_q_ready,
  output logic [SH_Q_W-1:0]    sh7_q_data,
  input  logic                 sh7_r_valid,
  output logic                 sh7_r_ready,
  input  logic [SH_R_W-1:0]    sh7_r_data
);

  // ===========================================================================
  // RESETS
  // ===========================================================================
  logic                     core_rst_n;
  logic                     ring_rst_n_sync;
  logic [SLICE_COLUMNS-1:0] column_rst_n;
  logic [SLICE_COLUMNS-1:0] spine_rst_n;
  logic                     settled;

  // The slices' reset has a copy of its own, since the slice pins take it with the slice's input
  // budget while the head's registers take it with a whole cycle.
  logic slice_rst_n;

  rast_reset_sync #(
    .STRETCH    (1'b1),
    .COPIES     (2)
  ) u_core_reset (
    .clk        (clk),
    .rst_n_pin  (rst_n),
    .rst_n_sync ({slice_rst_n, core_rst_n})
  );

  rast_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n_pin  (ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  rast_reset_tree u_reset_tree (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_rst_n  (slice_rst_n),
    .column_rst_n (column_rst_n),
    .spine_rst_n  (spine_rst_n),
    .settled      (settled)
  );

  // ===========================================================================
  // REGISTER RING AND CONFIGURATION CROSSING
  // ===========================================================================
  logic [ADDR_W-1:0]  ring_bin_base;
  logic [15:0]        ring_bin_count;
  logic [ADDR_W-1:0]  ring_color_base;
  logic [23:0]        ring_color_pitch;
  logic [ADDR_W-1:0]  ring_depth_base;
  logic [23:0]        ring_depth_pitch;
  logic [31:0]        ring_surface_size;
  logic [31:0]        ring_clear_color;
  logic [31:0]        ring_clear_depth;
  logic [4:0]         ring_depth_ctrl;
  logic [BLEND_W-1:0] ring_blend_ctrl;
  logic [3:0]         ring_start_id;
  logic               ring_start_push;
  logic               ring_core_in_reset;
  logic               status_valid;
  logic [3:0]         status_frame_id;
  logic               status_running;
  logic [15:0]        status_bins_done;
  logic [31:0]        status_skipped;
  logic [31:0]        status_pixels;
  logic [31:0]        status_busy_cycles;
  logic [2:0]         status_errors;

  rast_ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .rst_n              (ring_rst_n_sync),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .bin_base           (ring_bin_base),
    .bin_count          (ring_bin_count),
    .color_base         (ring_color_base),
    .color_pitch        (ring_color_pitch),
    .depth_base         (ring_depth_base),
    .depth_pitch        (ring_depth_pitch),
    .surface_size       (ring_surface_size),
    .clear_color        (ring_clear_color),
    .clear_depth        (ring_clear_depth),
    .depth_ctrl         (ring_depth_ctrl),
    .blend_ctrl         (ring_blend_ctrl),
    .start_id           (ring_start_id),
    .start_push         (ring_start_push),
    .core_in_reset      (ring_core_in_reset),
    .status_valid       (status_valid),
    .status_frame_id    (status_frame_id),
    .status_running     (status_running),
    .status_bins_done   (status_bins_done),
    .status_skipped     (status_skipped),
    .status_pixels      (status_pixels),
    .status_busy_cycles (status_busy_cycles),
    .status_errors      (status_errors)
  );

  logic               frame_start;
  logic [3:0]         start_frame_id;
  logic [ADDR_W-6:0]  bin_base;
  logic [15:0]        bin_count;
  logic [ADDR_W-1:0]  color_base;
  logic [23:0]        color_pitch;
  logic [ADDR_W-1:0]  depth_base;
  logic [23:0]        depth_pitch;
  logic [15:0]        surface_width;
  logic [15:0]        surface_height;
  logic [31:0]        clear_color;
  logic [31:0]        clear_depth;
  logic [4:0]         depth_ctrl;
  logic [BLEND_W-1:0] blend_ctrl;
  logic               start_allowed;
  logic               running;
  logic [3:0]         frame_id;
  logic [15:0]        bins_done;
  logic [31:0]        skipped_records;
  logic [31:0]        pixels_retired;
  logic [31:0]        busy_cycles;
  logic [2:0]         error_events;

  rast_cfg_crossing u_crossing (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n_sync),
    .start_push         (ring_start_push),
    .start_id           (ring_start_id),
    .ring_bin_base      (ring_bin_base),
    .ring_bin_count     (ring_bin_count),
    .ring_color_base    (ring_color_base),
    .ring_color_pitch   (ring_color_pitch),
    .ring_depth_base    (ring_depth_base),
    .ring_depth_pitch   (ring_depth_pitch),
    .ring_surface_size  (ring_surface_size),
    .ring_clear_color   (ring_clear_color),
    .ring_clear_depth   (ring_clear_depth),
    .ring_depth_ctrl    (ring_depth_ctrl),
    .ring_blend_ctrl    (ring_blend_ctrl),
    .core_in_reset      (ring_core_in_reset),
    .status_valid       (status_valid),
    .status_frame_id    (status_frame_id),
    .status_running     (status_running),
    .status_bins_done   (status_bins_done),
    .status_skipped     (status_skipped),
    .status_pixels      (status_pixels),
    .status_busy_cycles (status_busy_cycles),
    .status_errors      (status_errors),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start_allowed      (start_allowed),
    .frame_start        (frame_start),
    .frame_id           (start_frame_id),
    .bin_base           (bin_base),
    .bin_count          (bin_count),
    .color_base         (color_base),
    .color_pitch        (color_pitch),
    .depth_base         (depth_base),
    .depth_pitch        (depth_pitch),
    .surface_width      (surface_width),
    .surface_height     (surface_height),
    .clear_color        (clear_color),
    .clear_depth        (clear_depth),
    .depth_ctrl         (depth_ctrl),
    .blend_ctrl         (blend_ctrl),
    .core_running       (running),
    .core_frame_id      (frame_id),
    .core_bins_done     (bins_done),
    .core_skipped       (skipped_records),
    .core_pixels        (pixels_retired),
    .core_busy_cycles   (busy_cycles),
    .core_error_events  (error_events)
  );

  // ===========================================================================
  // FRAME CONTROL
  // ===========================================================================
  logic                desc_failed;
  logic                record_failed;
  logic [1:0]          tiles_finished;
  logic                write_error;
  logic [SLICES-1:0]   head_bin_credit;
  logic [SLICES-1:0]   head_rec_credit;
  logic [SLICES-1:0]   head_busy;
  logic [3*SLICES-1:0] head_pixels;

  rast_frame_ctrl u_frame_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .settled         (settled),
    .frame_start     (frame_start),
    .start_frame_id  (start_frame_id),
    .bin_count       (bin_count),
    .start_allowed   (start_allowed),
    .running         (running),
    .frame_id        (frame_id),
    .desc_failed     (desc_failed),
    .tiles_finished  (tiles_finished),
    .record_failed   (record_failed),
    .write_error     (write_error),
    .slice_busy      (head_busy),
    .slice_pixels    (head_pixels),
    .bins_done       (bins_done),
    .skipped_records (skipped_records),
    .pixels_retired  (pixels_retired),
    .busy_cycles     (busy_cycles),
    .error_events    (error_events)
  );

  // ===========================================================================
  // BIN FEEDER
  // ===========================================================================
  logic [SLICES-1:0]      feed_bin_valid;
  logic [BIN_TAG_W-1:0]   feed_bin_tag;
  logic [REC_COUNT_W-1:0] feed_bin_records;
  logic [SLICES-1:0]      feed_rec_valid;
  logic [REC_W-1:0]       feed_rec_data;
  logic                   tile_valid;
  logic [2:0]             tile_slice;
  logic [7:0]             tile_x;
  logic [7:0]             tile_y;

  rast_feeder u_feeder (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_start   (frame_start),
    .bin_base      (bin_base),
    .bin_count     (bin_count),
    .fab_arvalid   (fab_arvalid),
    .fab_arready   (fab_arready),
    .fab_arid      (fab_arid),
    .fab_araddr    (fab_araddr),
    .fab_arlen     (fab_arlen),
    .fab_arsize    (fab_arsize),
    .fab_arburst   (fab_arburst),
    .fab_arcache   (fab_arcache),
    .fab_arprot    (fab_arprot),
    .fab_rvalid    (fab_rvalid),
    .fab_rready    (fab_rready),
    .fab_rid       (fab_rid),
    .fab_rdata     (fab_rdata),
    .fab_rresp     (fab_rresp),
    .fab_rlast     (fab_rlast),
    .bin_valid     (feed_bin_valid),
    .bin_tag       (feed_bin_tag),
    .bin_records   (feed_bin_records),
    .bin_credit    (head_bin_credit),
    .rec_valid     (feed_rec_valid),
    .rec_data      (feed_rec_data),
    .rec_credit    (head_rec_credit),
    .tile_valid    (tile_valid),
    .tile_slice    (tile_slice),
    .tile_x        (tile_x),
    .tile_y        (tile_y),
    .desc_failed   (desc_failed),
    .record_failed (record_failed)
  );

  // ===========================================================================
  // SPINE
  // ===========================================================================
  logic [SLICES-1:0]        slice_rec_valid;
  logic [REC_W-1:0]         column_rec_data    [SLICE_COLUMNS];
  logic [SLICES-1:0]        slice_bin_valid;
  logic [BIN_TAG_W-1:0]     column_bin_tag     [SLICE_COLUMNS];
  logic [REC_COUNT_W-1:0]   column_bin_count   [SLICE_COLUMNS];
  logic [SLICE_COLUMNS-1:0] column_frame_start;
  logic [31:0]              column_clear_color [SLICE_COLUMNS];
  logic [31:0]              column_clear_depth [SLICE_COLUMNS];
  logic [4:0]               column_depth_ctrl  [SLICE_COLUMNS];
  logic [BLEND_W-1:0]       column_blend       [SLICE_COLUMNS];

  rast_rec_spine u_rec_spine (
    .clk             (clk),
    .column_rst_n    (spine_rst_n),
    .rec_valid_in    (feed_rec_valid),
    .rec_data_in     (feed_rec_data),
    .bin_valid_in    (feed_bin_valid),
    .bin_tag_in      (feed_bin_tag),
    .bin_count_in    (feed_bin_records),
    .frame_start_in  (frame_start),
    .clear_color_in  (clear_color),
    .clear_depth_in  (clear_depth),
    .depth_ctrl_in   (depth_ctrl),
    .blend_in        (blend_ctrl),
    .rec_valid       (slice_rec_valid),
    .rec_data        (column_rec_data),
    .bin_valid       (slice_bin_valid),
    .bin_tag         (column_bin_tag),
    .bin_count       (column_bin_count),
    .cfg_frame_start (column_frame_start),
    .cfg_clear_color (column_clear_color),
    .cfg_clear_depth (column_clear_depth),
    .cfg_depth_ctrl  (column_depth_ctrl),
    .cfg_blend       (column_blend)
  );

  logic [SLICES-1:0]   slice_bin_credit;
  logic [SLICES-1:0]   slice_rec_credit;
  logic [SLICES-1:0]   slice_busy;
  logic [3*SLICES-1:0] slice_pixels;

  rast_event_spine u_event_spine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .column_rst_n  (spine_rst_n),
    .settled       (settled),
    .bin_credit_in (slice_bin_credit),
    .rec_credit_in (slice_rec_credit),
    .busy_in       (slice_busy),
    .pixels_in     (slice_pixels),
    .bin_credit    (head_bin_credit),
    .rec_credit    (head_rec_credit),
    .busy          (head_busy),
    .pixels        (head_pixels)
  );

  // ===========================================================================
  // WRITEBACK GATHER
  // ===========================================================================
  // Beats buffered per row at the head, and words queued by each chain stage
  localparam int HEAD_ENTRIES = 5;
  localparam int HEAD_STAGE_DEPTH = 4;
  localparam int STAGE_DEPTH = 3;

  logic [SLICES-1:0] head_wb_req;
  logic [1:0]        head_credit_valid;
  logic [1:0]        head_credit_column [2];
  logic [1:0]        head_word_valid;
  logic [WB_W-1:0]   head_word_data [2];
  logic [1:0]        head_word_last;
  logic [1:0]        head_word_depth;
  logic [1:0]        head_hop_credit [2];

  rast_gather_head #(
    .ENTRIES          (HEAD_ENTRIES),
    .HEAD_STAGE_DEPTH (HEAD_STAGE_DEPTH),
    .STAGE_DEPTH      (STAGE_DEPTH)
  ) u_gather (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .color_base     (color_base),
    .color_pitch    (color_pitch),
    .depth_base     (depth_base),
    .depth_pitch    (depth_pitch),
    .surface_width  (surface_width),
    .surface_height (surface_height),
    .depth_store    (depth_ctrl[4]),
    .tile_valid     (tile_valid),
    .tile_slice     (tile_slice),
    .tile_x         (tile_x),
    .tile_y         (tile_y),
    .wb_req         (head_wb_req),
    .credit_valid   (head_credit_valid),
    .credit_column  (head_credit_column),
    .word_valid     (head_word_valid),
    .word_data      (head_word_data),
    .word_last      (head_word_last),
    .word_depth     (head_word_depth),
    .hop_credit     (head_hop_credit),
    .fab_awvalid    (fab_awvalid),
    .fab_awready    (fab_awready),
    .fab_awid       (fab_awid),
    .fab_awaddr     (fab_awaddr),
    .fab_awlen      (fab_awlen),
    .fab_awsize     (fab_awsize),
    .fab_awburst    (fab_awburst),
    .fab_awcache    (fab_awcache),
    .fab_awprot     (fab_awprot),
    .fab_wvalid     (fab_wvalid),
    .fab_wready     (fab_wready),
    .fab_wdata      (fab_wdata),
    .fab_wstrb      (fab_wstrb),
    .fab_wlast      (fab_wlast),
    .fab_bvalid     (fab_bvalid),
    .fab_bready     (fab_bready),
    .fab_bid        (fab_bid),
    .fab_bresp      (fab_bresp),
    .tiles_finished (tiles_finished),
    .write_error    (write_error)
  );

  // ===========================================================================
  // SHADER LINKS
  // ===========================================================================
  logic [SLICES-1:0] sh_q_valid;
  logic [SLICES-1:0] sh_q_ready;
  logic [SH_Q_W-1:0] sh_q_data [SLICES];
  logic [SLICES-1:0] sh_r_valid;
  logic [SLICES-1:0] sh_r_ready;
  logic [SH_R_W-1:0] sh_r_data [SLICES];

  assign sh0_q_valid = sh_q_valid[0];
  assign sh1_q_valid = sh_q_valid[1];
  assign sh2_q_valid = sh_q_valid[2];
  assign sh3_q_valid = sh_q_valid[3];
  assign sh4_q_valid = sh_q_valid[4];
  assign sh5_q_valid = sh_q_valid[5];
  assign sh6_q_valid = sh_q_valid[6];
  assign sh7_q_valid = sh_q_valid[7];
  assign sh_q_ready = {sh7_q_ready, sh6_q_ready, sh5_q_ready, sh4_q_ready,
                       sh3_q_ready, sh2_q_ready, sh1_q_ready, sh0_q_ready};
  assign sh0_q_data = sh_q_data[0];
  assign sh1_q_data = sh_q_data[1];
  assign sh2_q_data = sh_q_data[2];
  assign sh3_q_data = sh_q_data[3];
  assign sh4_q_data = sh_q_data[4];
  assign sh5_q_data = sh_q_data[5];
  assign sh6_q_data = sh_q_data[6];
  assign sh7_q_data = sh_q_data[7];
  assign sh_r_valid = {sh7_r_valid, sh6_r_valid, sh5_r_valid, sh4_r_valid,
                       sh3_r_valid, sh2_r_valid, sh1_r_valid, sh0_r_valid};
  assign sh0_r_ready = sh_r_ready[0];
  assign sh1_r_ready = sh_r_ready[1];
  assign sh2_r_ready = sh_r_ready[2];
  assign sh3_r_ready = sh_r_ready[3];
  assign sh4_r_ready = sh_r_ready[4];
  assign sh5_r_ready = sh_r_ready[5];
  assign sh6_r_ready = sh_r_ready[6];
  assign sh7_r_ready = sh_r_ready[7];
  assign sh_r_data[0] = sh0_r_data;
  assign sh_r_data[1] = sh1_r_data;
  assign sh_r_data[2] = sh2_r_data;
  assign sh_r_data[3] = sh3_r_data;
  assign sh_r_data[4] = sh4_r_data;
  assign sh_r_data[5] = sh5_r_data;
  assign sh_r_data[6] = sh6_r_data;
  assign sh_r_data[7] = sh7_r_data;

  // ===========================================================================
  // SCAN
  // ===========================================================================
  // The slices' chains are joined in RTL, south row west to east and north row back, and the
  // top's own flops are stitched behind slice 4 after placement, so scan_out is open here.
  assign scan_out = '0;

  // ===========================================================================
  // SLICES AND WRITEBACK CHAINS
  // ===========================================================================
  // Slices 0 to 3 form the south row and 4 to 7 the north row, west to east.
  logic [SLICES-1:0] wb_valid;
  logic [WB_W-1:0]   wb_data [SLICES];
  logic [SLICES-1:0] wb_last;
  logic [SLICES-1:0] wb_depth;
  logic [SLICES-1:0] wb_credit;
  logic [SLICES-1:0] slice_wb_req;
  logic [SLICES-1:0] chain_valid;
  logic [WB_W-1:0]   chain_data [SLICES];
  logic [SLICES-1:0] chain_last;
  logic [SLICES-1:0] chain_depth;
  logic [SLICE_COLUMNS-1:0] chain_req [SLICES];
  /* verilator lint_off UNUSEDSIGNAL */
  // The easternmost stage of each row has no stage to pass credits to, and the last slice's
  // scan outputs reach the top's flops only when the chains are stitched.
  logic [SLICES-1:0] chain_credit_valid;
  logic [1:0]        chain_credit_column [SLICES];
  logic [SLICES-1:0] chain_hop_credit;
  logic [7:0]        slice_scan_out [SLICES];
  logic              scan_in_ring;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]        slice_scan_in [SLICES];

  assign scan_in_ring = scan_in[8];

  // SLICE SCAN ORDER
  assign slice_scan_in[0] = scan_in[7:0];
  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[2] = slice_scan_out[1];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[7] = slice_scan_out[3];
  assign slice_scan_in[6] = slice_scan_out[7];
  assign slice_scan_in[5] = slice_scan_out[6];
  assign slice_scan_in[4] = slice_scan_out[5];

  for (genvar n = 0; n < SLICES; n++) begin : g_slice
    localparam int COLUMN = n % SLICE_COLUMNS;
    localparam int ROW = n / SLICE_COLUMNS;

    logic            east_valid;
    logic [WB_W-1:0] east_data;
    logic            east_last;
    logic            east_depth;
    logic [SLICE_COLUMNS-1:0] east_req;
    logic            west_credit_valid;
    logic [1:0]      west_credit_column;
    logic [1:0]      west_hop_credit;

    if (COLUMN == SLICE_COLUMNS - 1) begin : g_east_end
      assign east_valid = 1'b0;
      assign east_data = '0;
      assign east_last = 1'b0;
      assign east_depth = 1'b0;
      assign east_req = '0;
    end else begin : g_east_link
      assign east_valid = chain_valid[n+1];
      assign east_data = chain_data[n+1];
      assign east_last = chain_last[n+1];
      assign east_depth = chain_depth[n+1];
      assign east_req = chain_req[n+1];
    end

    // The chains enter the head at the west ends of the outer channels. The head ignores
    // requests during its settle window after reset, as for the other slice events.
    if (COLUMN == 0) begin : g_head_link
      assign west_credit_valid = head_credit_valid[ROW];
      assign west_credit_column = head_credit_column[ROW];
      assign west_hop_credit = head_hop_credit[ROW];
      assign head_wb_req[ROW*SLICE_COLUMNS +: SLICE_COLUMNS] = settled ? chain_req[n] : '0;
      assign head_word_valid[ROW] = chain_valid[n];
      assign head_word_data[ROW] = chain_data[n];
      assign head_word_last[ROW] = chain_last[n];
      assign head_word_depth[ROW] = chain_depth[n];
    end else begin : g_west_link
      assign west_credit_valid = chain_credit_valid[n-1];
      assign west_credit_column = chain_credit_column[n-1];
      assign west_hop_credit = {1'b0, chain_hop_credit[n-1]};
    end

    rast_wb_stage #(
      .COLUMN            (COLUMN),
      .DEPTH             (COLUMN == 0 ? HEAD_STAGE_DEPTH : STAGE_DEPTH),
      .WEST_SLOTS        (COLUMN == 0 ? 2 * HEAD_ENTRIES : (COLUMN == 1 ? HEAD_STAGE_DEPTH : STAGE_DEPTH))
    ) u_wb_stage (
      .clk               (clk),
      .rst_n             (spine_rst_n[COLUMN]),
      .credit_in_valid   (west_credit_valid),
      .credit_in_column  (west_credit_column),
      .credit_out_valid  (chain_credit_valid[n]),
      .credit_out_column (chain_credit_column[n]),
      .slice_credit      (wb_credit[n]),
      .hop_credit_in     (west_hop_credit),
      .hop_credit_out    (chain_hop_credit[n]),
      .own_req           (slice_wb_req[n]),
      .east_req          (east_req),
      .west_req          (chain_req[n]),
      .east_valid        (east_valid),
      .east_data         (east_data),
      .east_last         (east_last),
      .east_depth        (east_depth),
      .own_valid         (wb_valid[n]),
      .own_data          (wb_data[n]),
      .own_last          (wb_last[n]),
      .own_depth         (wb_depth[n]),
      .west_valid        (chain_valid[n]),
      .west_data         (chain_data[n]),
      .west_last         (chain_last[n]),
      .west_depth        (chain_depth[n])
    );

    rast_slice u_slice (
      .clk             (clk),
      .rst_n           (column_rst_n[COLUMN]),
      .scan_en         (scan_en),
      .scan_in         (slice_scan_in[n]),
      .scan_out        (slice_scan_out[n]),
      .bin_valid       (slice_bin_valid[n]),
      .bin_tag         (column_bin_tag[COLUMN]),
      .bin_count       (column_bin_count[COLUMN]),
      .bin_credit      (slice_bin_credit[n]),
      .rec_valid       (slice_rec_valid[n]),
      .rec_data        (column_rec_data[COLUMN]),
      .rec_credit      (slice_rec_credit[n]),
      .cfg_frame_start (column_frame_start[COLUMN]),
      .cfg_clear_color (column_clear_color[COLUMN]),
      .cfg_clear_depth (column_clear_depth[COLUMN]),
      .cfg_depth_func  (column_depth_ctrl[COLUMN][2:0]),
      .cfg_depth_write (column_depth_ctrl[COLUMN][3]),
      .cfg_depth_store (column_depth_ctrl[COLUMN][4]),
      .cfg_blend       (column_blend[COLUMN]),
      .wb_req          (slice_wb_req[n]),
      .wb_credit       (wb_credit[n]),
      .wb_valid        (wb_valid[n]),
      .wb_data         (wb_data[n]),
      .wb_last         (wb_last[n]),
      .wb_depth        (wb_depth[n]),
      .sh_q_valid      (sh_q_valid[n]),
      .sh_q_ready      (sh_q_ready[n]),
      .sh_q_data       (sh_q_data[n]),
      .sh_r_valid      (sh_r_valid[n]),
      .sh_r_ready      (sh_r_ready[n]),
      .sh_r_data       (sh_r_data[n]),
      .stat_pixels     (slice_pixels[3*n +: 3]),
      .stat_busy       (slice_busy[n])
    );
  end

endmodule
