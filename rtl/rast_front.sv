// Record store, edge evaluator, quad splitter and depth interpolator of a slice.
module rast_front
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   bin_valid,
  input  logic [BIN_TAG_W-1:0]   bin_tag,
  input  logic [REC_COUNT_W-1:0] bin_count,

  input  logic                   rec_valid,
  input  logic [REC_W-1:0]       rec_data,
  output logic                   rec_credit,

  output logic                   fq_valid,
  input  logic                   fq_ready,
  output logic                   fq_end,
  output logic [BIN_TAG_W-1:0]   fq_tag,
  output logic [REC_INDEX_W-1:0] fq_rec,
  output logic [QUAD_POS_W-1:0]  fq_pos,
  output logic [3:0]             fq_mask,
  output logic [127:0]           fq_z,
  output logic                   busy
);

  localparam int BLOCK_FIFO_PTR_W = 2;

  // BIN QUEUE
  logic                   wr_record;
  logic                   wr_buf;
  logic [5:0]             wr_addr;
  logic                   rd_valid;
  logic                   rd_none;
  logic                   rd_buf;
  logic [5:0]             rd_addr;
  logic [BIN_TAG_W-1:0]   rd_tag;
  logic [REC_INDEX_W-1:0] rd_index;
  logic                   rd_last;
  logic                   rd_chunk_end;
  logic                   rd_issue;
  logic                   release_valid;
  logic                   release_buf;
  logic                   queue_busy;

  rast_bin_queue u_bin_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .bin_valid     (bin_valid),
    .bin_tag       (bin_tag),
    .bin_count     (bin_count),
    .wr_record     (wr_record),
    .wr_buf        (wr_buf),
    .wr_addr       (wr_addr),
    .rd_valid      (rd_valid),
    .rd_none       (rd_none),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .rd_tag        (rd_tag),
    .rd_index      (rd_index),
    .rd_last       (rd_last),
    .rd_chunk_end  (rd_chunk_end),
    .rd_issue      (rd_issue),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .busy          (queue_busy)
  );

  // RECORD STORE
  logic                   raw_valid;
  logic                   raw_take;
  logic                   raw_room;
  logic [REC_W-1:0]       raw_record;
  logic                   raw_none;
  logic [BIN_TAG_W-1:0]   raw_tag;
  logic [REC_INDEX_W-1:0] raw_index;
  logic                   raw_last;
  logic                   store_busy;

  rast_record_store u_record_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_credit    (rec_credit),
    .wr_record     (wr_record),
    .wr_buf        (wr_buf),
    .wr_addr       (wr_addr),
    .rd_valid      (rd_valid),
    .rd_none       (rd_none),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .rd_tag        (rd_tag),
    .rd_index      (rd_index),
    .rd_last       (rd_last),
    .rd_chunk_end  (rd_chunk_end),
    .rd_issue      (rd_issue),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .raw_valid     (raw_valid),
    .raw_take      (raw_take),
    .raw_room      (raw_room),
    .raw_record    (raw_record),
    .raw_none      (raw_none),
    .raw_tag       (raw_tag),
    .raw_index     (raw_index),
    .raw_last      (raw_last),
    .busy          (store_busy)
  );

  // RECORD SET-UP
  logic                   next_valid;
  logic                   next_take;
  logic                   next_none;
  logic                   next_last;
  logic [BIN_TAG_W-1:0]   next_tag;
  logic [REC_INDEX_W-1:0] next_index;
  logic                   next_full;
  logic                   next_block4;
  logic                   next_block16;
  logic [2:0]             next_bx;
  logic [2:0]             next_by;
  logic [EDGE_EVAL_W-1:0] next_origin [3];
  logic [15:0]            next_a [3];
  logic [15:0]            next_b [3];
  logic [17:0]            next_a3 [3];
  logic [17:0]            next_b3 [3];
  logic [19:0]            next_a15 [3];
  logic [19:0]            next_b15 [3];
  logic [20:0]            next_ab15 [3];
  logic [23:0]            next_z;
  logic [7:0]             next_z_low;
  logic [23:0]            next_zx;
  logic [23:0]            next_zy;
  logic                   setup_busy;

  rast_record_setup u_record_setup (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .raw_valid    (raw_valid),
    .raw_take     (raw_take),
    .raw_room     (raw_room),
    .raw_record   (raw_record),
    .raw_none     (raw_none),
    .raw_tag      (raw_tag),
    .raw_index    (raw_index),
    .raw_last     (raw_last),
    .next_valid   (next_valid),
    .next_take    (next_take),
    .next_none    (next_none),
    .next_last    (next_last),
    .next_tag     (next_tag),
    .next_index   (next_index),
    .next_full    (next_full),
    .next_block4  (next_block4),
    .next_block16 (next_block16),
    .next_bx      (next_bx),
    .next_by      (next_by),
    .next_origin  (next_origin),
    .next_a       (next_a),
    .next_b       (next_b),
    .next_a3      (next_a3),
    .next_b3      (next_b3),
    .next_a15     (next_a15),
    .next_b15     (next_b15),
    .next_ab15    (next_ab15),
    .next_z       (next_z),
    .next_z_low   (next_z_low),
    .next_zx      (next_zx),
    .next_zy      (next_zy),
    .busy         (setup_busy)
  );

  // BLOCK WALK AND COARSE TEST
  logic                   block_pop;
  logic                   block_valid;
  logic                   block_end;
  logic                   block_full;
  logic [2:0]             block_bx;
  logic [2:0]             block_by;
  logic [BIN_TAG_W-1:0]   block_tag;
  logic [REC_INDEX_W-1:0] block_index;
  logic [EDGE_EVAL_W-1:0] block_edge [3];
  logic [15:0]            block_a [3];
  logic [15:0]            block_b [3];
  logic [17:0]            block_a3 [3];
  logic [17:0]            block_b3 [3];
  logic [23:0]            block_z;
  logic [7:0]             block_z_low;
  logic [23:0]            block_zx;
  logic [23:0]            block_zy;
  logic                   coarse_busy;

  rast_edge_coarse #(
    .FIFO_PTR_W (BLOCK_FIFO_PTR_W)
  ) u_edge_coarse (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .next_valid   (next_valid),
    .next_take    (next_take),
    .next_none    (next_none),
    .next_last    (next_last),
    .next_tag     (next_tag),
    .next_index   (next_index),
    .next_full    (next_full),
    .next_block4  (next_block4),
    .next_block16 (next_block16),
    .next_bx      (next_bx),
    .next_by      (next_by),
    .next_origin  (next_origin),
    .next_a       (next_a),
    .next_b       (next_b),
    .next_a3      (next_a3),
    .next_b3      (next_b3),
    .next_a15     (next_a15),
    .next_b15     (next_b15),
    .next_ab15    (next_ab15),
    .next_z       (next_z),
    .next_z_low   (next_z_low),
    .next_zx      (next_zx),
    .next_zy      (next_zy),
    .block_pop    (block_pop),
    .block_valid  (block_valid),
    .block_end    (block_end),
    .block_full   (block_full),
    .block_bx     (block_bx),
    .block_by     (block_by),
    .block_tag    (block_tag),
    .block_index  (block_index),
    .block_edge   (block_edge),
    .block_a      (block_a),
    .block_b      (block_b),
    .block_a3     (block_a3),
    .block_b3     (block_b3),
    .block_z      (block_z),
    .block_z_low  (block_z_low),
    .block_zx     (block_zx),
    .block_zy     (block_zy),
    .busy         (coarse_busy)
  );

  // FINE TEST
  logic                   tested_valid;
  logic                   tested_end;
  logic [15:0]            tested_mask;
  logic [2:0]             tested_bx;
  logic [2:0]             tested_by;
  logic [BIN_TAG_W-1:0]   tested_tag;
  logic [REC_INDEX_W-1:0] tested_index;
  logic [23:0]            tested_z;
  logic [7:0]             tested_z_low;
  logic [23:0]            tested_zx;
  logic [23:0]            tested_zy;
  logic [23:0]            tested_zxy;
  logic                   fine_busy;

  rast_edge_fine u_edge_fine (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_valid  (block_valid),
    .block_end    (block_end),
    .block_full   (block_full),
    .block_bx     (block_bx),
    .block_by     (block_by),
    .block_tag    (block_tag),
    .block_index  (block_index),
    .block_edge   (block_edge),
    .block_a      (block_a),
    .block_b      (block_b),
    .block_a3     (block_a3),
    .block_b3     (block_b3),
    .block_z      (block_z),
    .block_z_low  (block_z_low),
    .block_zx     (block_zx),
    .block_zy     (block_zy),
    .tested_valid (tested_valid),
    .tested_end   (tested_end),
    .tested_mask  (tested_mask),
    .tested_bx    (tested_bx),
    .tested_by    (tested_by),
    .tested_tag   (tested_tag),
    .tested_index (tested_index),
    .tested_z     (tested_z),
    .tested_z_low (tested_z_low),
    .tested_zx    (tested_zx),
    .tested_zy    (tested_zy),
    .tested_zxy   (tested_zxy),
    .busy         (fine_busy)
  );

  // QUAD SPLIT
  logic                   advance;
  logic                   quad_valid;
  logic                   quad_end;
  logic [BIN_TAG_W-1:0]   quad_tag;
  logic [REC_INDEX_W-1:0] quad_index;
  logic [QUAD_POS_W-1:0]  quad_pos;
  logic [3:0]             quad_mask;
  logic [23:0]            quad_z;
  logic [23:0]            quad_offset;
  logic [7:0]             quad_z_low;
  logic [23:0]            quad_zx;
  logic [23:0]            quad_zy;
  logic [23:0]            quad_zxy;
  logic                   split_busy;

  rast_quad_split #(
    .FIFO_PTR_W (BLOCK_FIFO_PTR_W)
  ) u_quad_split (
    .clk          (clk),
    .rst_n        (rst_n),
    .tested_valid (tested_valid),
    .tested_end   (tested_end),
    .tested_mask  (tested_mask),
    .tested_bx    (tested_bx),
    .tested_by    (tested_by),
    .tested_tag   (tested_tag),
    .tested_index (tested_index),
    .tested_z     (tested_z),
    .tested_z_low (tested_z_low),
    .tested_zx    (tested_zx),
    .tested_zy    (tested_zy),
    .tested_zxy   (tested_zxy),
    .block_pop    (block_pop),
    .advance      (advance),
    .quad_valid   (quad_valid),
    .quad_end     (quad_end),
    .quad_tag     (quad_tag),
    .quad_index   (quad_index),
    .quad_pos     (quad_pos),
    .quad_mask    (quad_mask),
    .quad_z       (quad_z),
    .quad_offset  (quad_offset),
    .quad_z_low   (quad_z_low),
    .quad_zx      (quad_zx),
    .quad_zy      (quad_zy),
    .quad_zxy     (quad_zxy),
    .busy         (split_busy)
  );

  // DEPTH AND OUTPUT
  logic depth_busy;

  rast_depth_interp u_depth_interp (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .quad_valid  (quad_valid),
    .quad_end    (quad_end),
    .quad_tag    (quad_tag),
    .quad_index  (quad_index),
    .quad_pos    (quad_pos),
    .quad_mask   (quad_mask),
    .quad_z      (quad_z),
    .quad_offset (quad_offset),
    .quad_z_low  (quad_z_low),
    .quad_zx     (quad_zx),
    .quad_zy     (quad_zy),
    .quad_zxy    (quad_zxy),
    .fq_valid    (fq_valid),
    .fq_ready    (fq_ready),
    .fq_end      (fq_end),
    .fq_tag      (fq_tag),
    .fq_rec      (fq_rec),
    .fq_pos      (fq_pos),
    .fq_mask     (fq_mask),
    .fq_z        (fq_z),
    .busy        (depth_busy)
  );

  assign busy = queue_busy | store_busy | setup_busy | coarse_busy | fine_busy | split_busy | depth_busy;

endmodule
