// One tile renderer: raster front end, depth, shading link, blend and writeback.
module rast_slice
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  // BIN COMMANDS
  input  logic                   bin_valid,
  input  logic [BIN_TAG_W-1:0]   bin_tag,
  input  logic [REC_COUNT_W-1:0] bin_count,
  output logic                   bin_credit,

  // RECORDS
  input  logic                   rec_valid,
  input  logic [REC_W-1:0]       rec_data,
  output logic                   rec_credit,

  // FRAME STATE
  input  logic                   cfg_frame_start,
  input  logic [31:0]            cfg_clear_color,
  input  logic [31:0]            cfg_clear_depth,
  input  logic [2:0]             cfg_depth_func,
  input  logic                   cfg_depth_write,
  input  logic                   cfg_depth_store,
  input  logic [BLEND_W-1:0]     cfg_blend,

  // WRITEBACK
  output logic                   wb_req,
  input  logic                   wb_credit,
  output logic                   wb_valid,
  output logic [WB_W-1:0]        wb_data,
  output logic                   wb_last,
  output logic                   wb_depth,

  // SHADER LINK
  output logic                   sh_q_valid,
  input  logic                   sh_q_ready,
  output logic [SH_Q_W-1:0]      sh_q_data,
  input  logic                   sh_r_valid,
  output logic                   sh_r_ready,
  input  logic [SH_R_W-1:0]      sh_r_data,

  // STATUS
  output logic [2:0]             stat_pixels,
  output logic                   stat_busy
);

  logic                   fq_valid;
  logic                   fq_ready;
  logic                   fq_end;
  logic [BIN_TAG_W-1:0]   fq_tag;
  logic [REC_INDEX_W-1:0] fq_rec;
  logic [QUAD_POS_W-1:0]  fq_pos;
  logic [3:0]             fq_mask;
  logic [127:0]           fq_z;
  logic                   front_busy;
  logic                   back_busy;

  // RESET
  logic                   front_rst_n;
  logic                   depth_rst_n;
  logic                   score_rst_n;
  logic                   blend_rst_n;

  if (PIXELS_PER_CLOCK != 2 && PIXELS_PER_CLOCK != 4) begin : g_bad_rate
    $error("PIXELS_PER_CLOCK must be 2 or 4");
  end

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET REGISTERS
  // The port goes straight into flops: one copy for each major unit, and the shader link
  // registers in the back end, which take the port itself so that the link is idle on the
  // same edges as its partner. The copies are kept apart to bound each reset tree.
  always_ff @(posedge clk) begin
    front_rst_n <= rst_n;
    depth_rst_n <= rst_n;
    score_rst_n <= rst_n;
    blend_rst_n <= rst_n;
  end

  rast_front u_front (
    .clk        (clk),
    .rst_n      (front_rst_n),
    .test_en    (scan_en),
    .bin_valid  (bin_valid),
    .bin_tag    (bin_tag),
    .bin_count  (bin_count),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .fq_valid   (fq_valid),
    .fq_ready   (fq_ready),
    .fq_end     (fq_end),
    .fq_tag     (fq_tag),
    .fq_rec     (fq_rec),
    .fq_pos     (fq_pos),
    .fq_mask    (fq_mask),
    .fq_z       (fq_z),
    .busy       (front_busy)
  );

  rast_back u_back (
    .clk             (clk),
    .link_rst_n      (rst_n),
    .depth_rst_n     (depth_rst_n),
    .score_rst_n     (score_rst_n),
    .blend_rst_n     (blend_rst_n),
    .test_en         (scan_en),
    .fq_valid        (fq_valid),
    .fq_ready        (fq_ready),
    .fq_end          (fq_end),
    .fq_tag          (fq_tag),
    .fq_rec          (fq_rec),
    .fq_pos          (fq_pos),
    .fq_mask         (fq_mask),
    .fq_z            (fq_z),
    .cfg_frame_start (cfg_frame_start),
    .cfg_clear_color (cfg_clear_color),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_depth_func  (cfg_depth_func),
    .cfg_depth_write (cfg_depth_write),
    .cfg_depth_store (cfg_depth_store),
    .cfg_blend       (cfg_blend),
    .bin_credit      (bin_credit),
    .wb_req          (wb_req),
    .wb_credit       (wb_credit),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .wb_depth        (wb_depth),
    .sh_q_valid      (sh_q_valid),
    .sh_q_ready      (sh_q_ready),
    .sh_q_data       (sh_q_data),
    .sh_r_valid      (sh_r_valid),
    .sh_r_ready      (sh_r_ready),
    .sh_r_data       (sh_r_data),
    .stat_pixels     (stat_pixels),
    .busy            (back_busy)
  );

  always_ff @(posedge clk) begin
    if (!blend_rst_n)
      stat_busy <= 1'b0;
    else
      stat_busy <= front_busy | back_busy;
  end

endmodule
