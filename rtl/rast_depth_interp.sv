// Depth interpolator and quad output register of the front end.
module rast_depth_interp
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // QUAD IN
  output logic                   advance,
  input  logic                   quad_valid,
  input  logic                   quad_end,
  input  logic [BIN_TAG_W-1:0]   quad_tag,
  input  logic [REC_INDEX_W-1:0] quad_index,
  input  logic [QUAD_POS_W-1:0]  quad_pos,
  input  logic [3:0]             quad_mask,
  input  logic [23:0]            quad_z,
  input  logic [23:0]            quad_offset,
  input  logic [7:0]             quad_z_low,
  input  logic [23:0]            quad_zx,
  input  logic [23:0]            quad_zy,
  input  logic [23:0]            quad_zxy,

  // QUAD STREAM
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

  // QUAD ORIGIN
  // Slopes carry 256 depth units, so only depth bits [31:8] change across a record.
  logic                   origin_valid;
  logic                   origin_end;
  logic [BIN_TAG_W-1:0]   origin_tag;
  logic [REC_INDEX_W-1:0] origin_index;
  logic [QUAD_POS_W-1:0]  origin_pos;
  logic [3:0]             origin_mask;
  logic [23:0]            origin_z;
  logic [7:0]             origin_z_low;
  logic [23:0]            origin_zx;
  logic [23:0]            origin_zy;
  logic                   output_free;

  // The output word and the quad pipeline hold while the back end is not ready. fq_ready
  // comes from a flip-flop of the back end, so this enable is one gate deep.
  assign output_free = ~fq_valid | fq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      origin_valid <= 1'b0;
    else if (advance)
      origin_valid <= quad_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      origin_end   <= quad_end;
      origin_tag   <= quad_tag;
      origin_index <= quad_index;
      origin_pos   <= quad_pos;
      origin_mask  <= quad_mask;
      origin_z_low <= quad_z_low;
      origin_zx    <= quad_zx;
      origin_zy    <= quad_zy;
    end
  end

  // PIXEL DEPTHS
  if (PIXELS_PER_CLOCK == 4) begin : g_quad_rate
    logic [23:0] origin_zxy;

    assign advance = output_free;

    always_ff @(posedge clk) begin
      if (advance) begin
        origin_z   <= quad_z + quad_offset;
        origin_zxy <= quad_zxy;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        fq_valid <= 1'b0;
      else if (advance)
        fq_valid <= origin_valid;
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        fq_end          <= origin_end;
        fq_tag          <= origin_tag;
        fq_rec          <= origin_index;
        fq_pos          <= origin_pos;
        fq_mask         <= origin_mask;
        fq_z[31:0]      <= {origin_z, origin_z_low};
        fq_z[63:32]     <= {origin_z + origin_zx, origin_z_low};
        fq_z[95:64]     <= {origin_z + origin_zy, origin_z_low};
        fq_z[127:96]    <= {origin_z + origin_zxy, origin_z_low};
      end
    end
  end else begin : g_half_rate
    // The upper row is written into the output word as the previous quad leaves it, and
    // the origin steps down a row. The lower row follows a cycle later with the rest of the
    // quad. The word is invalid between the two, so the second cycle never waits and the
    // quad split sees only flops.
    logic        lower_row;
    logic        upper_step;
    logic [23:0] right_z;

    assign advance = ~origin_valid | lower_row;
    assign upper_step = output_free & origin_valid & ~lower_row;
    assign right_z = origin_z + origin_zx;

    always_ff @(posedge clk) begin
      if (advance)
        origin_z <= quad_z + quad_offset;
      else if (upper_step)
        origin_z <= origin_z + origin_zy;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lower_row <= 1'b0;
        fq_valid <= 1'b0;
      end else if (output_free) begin
        if (origin_valid)
          lower_row <= ~lower_row;
        fq_valid <= origin_valid & lower_row;
      end
    end

    always_ff @(posedge clk) begin
      if (upper_step)
        fq_z[63:0] <= {right_z, origin_z_low, origin_z, origin_z_low};
      if (lower_row) begin
        fq_end          <= origin_end;
        fq_tag          <= origin_tag;
        fq_rec          <= origin_index;
        fq_pos          <= origin_pos;
        fq_mask         <= origin_mask;
        fq_z[127:64]    <= {right_z, origin_z_low, origin_z, origin_z_low};
      end
    end
  end

  assign busy = origin_valid | fq_valid;

endmodule
