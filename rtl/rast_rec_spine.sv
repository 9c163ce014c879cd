// Broadcast of records, bin commands and frame state east along the spine, one stage per column.
module rast_rec_spine
  import rast_pkg::*;
(
  input  logic                       clk,
  input  logic [SLICE_COLUMNS-1:0]   column_rst_n,

  // FROM THE HEAD
  input  logic [SLICES-1:0]          rec_valid_in,
  input  logic [REC_W-1:0]           rec_data_in,
  input  logic [SLICES-1:0]          bin_valid_in,
  input  logic [BIN_TAG_W-1:0]       bin_tag_in,
  input  logic [REC_COUNT_W-1:0]     bin_count_in,
  input  logic                       frame_start_in,
  input  logic [31:0]                clear_color_in,
  input  logic [31:0]                clear_depth_in,
  input  logic [4:0]                 depth_ctrl_in,
  input  logic [BLEND_W-1:0]         blend_in,

  // TO THE SLICES
  output logic [SLICES-1:0]          rec_valid,
  output logic [REC_W-1:0]           rec_data        [SLICE_COLUMNS],
  output logic [SLICES-1:0]          bin_valid,
  output logic [BIN_TAG_W-1:0]       bin_tag         [SLICE_COLUMNS],
  output logic [REC_COUNT_W-1:0]     bin_count       [SLICE_COLUMNS],
  output logic [SLICE_COLUMNS-1:0]   cfg_frame_start,
  output logic [31:0]                cfg_clear_color [SLICE_COLUMNS],
  output logic [31:0]                cfg_clear_depth [SLICE_COLUMNS],
  output logic [4:0]                 cfg_depth_ctrl  [SLICE_COLUMNS],
  output logic [BLEND_W-1:0]         cfg_blend       [SLICE_COLUMNS]
);

  // Stage c carries the valids of the slices in columns c and east of it.
  logic [SLICES-1:0] stage_rec_valid [SLICE_COLUMNS];
  logic [SLICES-1:0] stage_bin_valid [SLICE_COLUMNS];

  for (genvar c = 0; c < SLICE_COLUMNS; c++) begin : g_stage
    logic [SLICES-1:0]      rec_valid_west;
    logic [REC_W-1:0]       rec_data_west;
    logic [SLICES-1:0]      bin_valid_west;
    logic [BIN_TAG_W-1:0]   bin_tag_west;
    logic [REC_COUNT_W-1:0] bin_count_west;
    logic                   frame_start_west;
    logic [31:0]            clear_color_west;
    logic [31:0]            clear_depth_west;
    logic [4:0]             depth_ctrl_west;
    logic [BLEND_W-1:0]     blend_west;

    if (c == 0) begin : g_head
      assign rec_valid_west = rec_valid_in;
      assign rec_data_west = rec_data_in;
      assign bin_valid_west = bin_valid_in;
      assign bin_tag_west = bin_tag_in;
      assign bin_count_west = bin_count_in;
      assign frame_start_west = frame_start_in;
      assign clear_color_west = clear_color_in;
      assign clear_depth_west = clear_depth_in;
      assign depth_ctrl_west = depth_ctrl_in;
      assign blend_west = blend_in;
    end else begin : g_link
      assign rec_valid_west = stage_rec_valid[c-1];
      assign rec_data_west = rec_data[c-1];
      assign bin_valid_west = stage_bin_valid[c-1];
      assign bin_tag_west = bin_tag[c-1];
      assign bin_count_west = bin_count[c-1];
      assign frame_start_west = cfg_frame_start[c-1];
      assign clear_color_west = cfg_clear_color[c-1];
      assign clear_depth_west = cfg_clear_depth[c-1];
      assign depth_ctrl_west = cfg_depth_ctrl[c-1];
      assign blend_west = cfg_blend[c-1];
    end

    always_ff @(posedge clk) begin
      if (!column_rst_n[c]) begin
        stage_rec_valid[c] <= '0;
        stage_bin_valid[c] <= '0;
        cfg_frame_start[c] <= 1'b0;
      end else begin
        for (int s = 0; s < SLICES; s++) begin
          stage_rec_valid[c][s] <= (s % SLICE_COLUMNS >= c) && rec_valid_west[s];
          stage_bin_valid[c][s] <= (s % SLICE_COLUMNS >= c) && bin_valid_west[s];
        end
        cfg_frame_start[c] <= frame_start_west;
      end
    end

    always_ff @(posedge clk) begin
      rec_data[c] <= rec_data_west;
      bin_tag[c] <= bin_tag_west;
      bin_count[c] <= bin_count_west;
      cfg_clear_color[c] <= clear_color_west;
      cfg_clear_depth[c] <= clear_depth_west;
      cfg_depth_ctrl[c] <= depth_ctrl_west;
      cfg_blend[c] <= blend_west;
    end

    for (genvar r = 0; r < 2; r++) begin : g_row
      assign rec_valid[r*SLICE_COLUMNS + c] = stage_rec_valid[c][r*SLICE_COLUMNS + c];
      assign bin_valid[r*SLICE_COLUMNS + c] = stage_bin_valid[c][r*SLICE_COLUMNS + c];
    end
  end

endmodule
