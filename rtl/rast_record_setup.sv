// Record set-up of the region origins and slope multiples for the evaluator.
module rast_record_setup
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  // RAW RECORD
  input  logic                   raw_valid,
  output logic                   raw_take,
  output logic                   raw_room,
  input  logic [REC_W-1:0]       raw_record,
  input  logic                   raw_none,
  input  logic [BIN_TAG_W-1:0]   raw_tag,
  input  logic [REC_INDEX_W-1:0] raw_index,
  input  logic                   raw_last,

  // NEXT RECORD
  output logic                   next_valid,
  input  logic                   next_take,
  output logic                   next_none,
  output logic                   next_last,
  output logic [BIN_TAG_W-1:0]   next_tag,
  output logic [REC_INDEX_W-1:0] next_index,
  output logic                   next_full,
  output logic                   next_block4,      // region is one 4x4 block
  output logic                   next_block16,     // region is one 16x16 block
  output logic [2:0]             next_bx,          // region origin in 4x4 blocks
  output logic [2:0]             next_by,
  output logic [EDGE_EVAL_W-1:0] next_origin [3],  // edge values at the region origin
  output logic [15:0]            next_a [3],
  output logic [15:0]            next_b [3],
  output logic [17:0]            next_a3 [3],
  output logic [17:0]            next_b3 [3],
  output logic [19:0]            next_a15 [3],
  output logic [19:0]            next_b15 [3],
  output logic [20:0]            next_ab15 [3],
  output logic [23:0]            next_z,           // depth [31:8] at the region origin
  output logic [7:0]             next_z_low,       // depth [7:0], constant over the record
  output logic [23:0]            next_zx,
  output logic [23:0]            next_zy,

  output logic                   busy
);

  localparam int EW = EDGE_EVAL_W;

  // Each stage advances only into an empty stage, so no ready signal ripples back through
  // the wide registers. A record moves at most every other cycle.
  logic s1_valid;
  logic s2_valid;
  logic s2_load;
  logic s3_load;

  assign raw_take = raw_valid & ~s1_valid;
  assign raw_room = ~(s1_valid & s2_valid & next_valid);
  assign s2_load  = s1_valid & ~s2_valid;
  assign s3_load  = s2_valid & ~next_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      s1_valid   <= raw_take | (s1_valid & ~s2_load);
      s2_valid   <= s2_load | (s2_valid & ~s3_load);
      next_valid <= s3_load | (next_valid & ~next_take);
    end
  end

  // CLOCK GATES
  // The stage registers load about once per record, so each stage has its own gated clock
  // instead of a hold multiplexer on every bit. A stage never loads on the edge on which the
  // stage feeding it loads, so no gated register samples a value that changes on its own edge.
  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  rast_clock_gate u_s1_gate (
    .clk     (clk),
    .enable  (raw_take),
    .test_en (test_en),
    .gclk    (s1_clk)
  );

  rast_clock_gate u_s2_gate (
    .clk     (clk),
    .enable  (s2_load),
    .test_en (test_en),
    .gclk    (s2_clk)
  );

  rast_clock_gate u_s3_gate (
    .clk     (clk),
    .enable  (s3_load),
    .test_en (test_en),
    .gclk    (s3_clk)
  );

  // FIELD DECODE
  logic [7:0]  code;
  logic        block4;
  logic        block16;
  logic [2:0]  region_bx;
  logic [2:0]  region_by;
  logic [15:0] edge_a [3];
  logic [15:0] edge_b [3];
  logic [23:0] edge_e [3];
  logic [31:0] z0;
  logic [23:0] zx;
  logic [23:0] zy;

  assign code    = raw_record[REC_CODE_LSB +: 8];
  assign block4  = code[CODE_BLOCK4];
  assign block16 = ~code[CODE_BLOCK4] & code[CODE_BLOCK16];

  always_comb begin
    region_bx = 3'd0;
    region_by = 3'd0;
    if (block4) begin
      region_bx = code[2:0];
      region_by = code[5:3];
    end else if (block16) begin
      region_bx = {code[0], 2'b00};
      region_by = {code[1], 2'b00};
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_e[i] = raw_record[EDGE_W*i +: EDGE_ORIGIN_W];
      edge_a[i] = raw_record[EDGE_W*i + EDGE_ORIGIN_W +: EDGE_SLOPE_W];
      edge_b[i] = raw_record[EDGE_W*i + EDGE_ORIGIN_W + EDGE_SLOPE_W +: EDGE_SLOPE_W];
    end
  end

  assign z0 = raw_record[REC_Z_LSB +: Z_ORIGIN_W];
  assign zx = raw_record[REC_Z_LSB + Z_ORIGIN_W +: Z_SLOPE_W];
  assign zy = raw_record[REC_Z_LSB + Z_ORIGIN_W + Z_SLOPE_W +: Z_SLOPE_W];

  // STAGE 1 PARTIAL ORIGIN SUMS
  logic                   s1_none;
  logic                   s1_last;
  logic [BIN_TAG_W-1:0]   s1_tag;
  logic [REC_INDEX_W-1:0] s1_index;
  logic                   s1_full;
  logic                   s1_block4;
  logic                   s1_block16;
  logic [2:0]             s1_bx;
  logic [2:0]             s1_by;
  logic [EW-1:0]          s1_origin_x [3];
  logic [EW-1:0]          s1_step_x [3];
  logic [EW-1:0]          s1_step_y [3];
  logic [15:0]            s1_a [3];
  logic [15:0]            s1_b [3];
  logic [16:0]            s1_ab [3];
  logic [23:0]            s1_z_origin_x;
  logic [23:0]            s1_z_step_x;
  logic [23:0]            s1_z_step_y;
  logic [7:0]             s1_z_low;
  logic [23:0]            s1_zx;
  logic [23:0]            s1_zy;

  logic [EW-1:0] wide_a [3];
  logic [EW-1:0] wide_b [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      wide_a[i] = {{(EW-16){edge_a[i][15]}}, edge_a[i]};
      wide_b[i] = {{(EW-16){edge_b[i][15]}}, edge_b[i]};
    end
  end

  always_ff @(posedge s1_clk) begin
    s1_none    <= raw_none;
    s1_last    <= raw_last;
    s1_tag     <= raw_tag;
    s1_index   <= raw_index;
    s1_full    <= code[CODE_FULL];
    s1_block4  <= block4;
    s1_block16 <= block16;
    s1_bx      <= region_bx;
    s1_by      <= region_by;
    for (int i = 0; i < 3; i++) begin
      s1_origin_x[i] <= {{(EW-24){edge_e[i][23]}}, edge_e[i]}
                        + (region_bx[0] ? wide_a[i] << 2 : '0);
      s1_step_x[i]   <= (region_bx[1] ? wide_a[i] << 3 : '0)
                        + (region_bx[2] ? wide_a[i] << 4 : '0);
      s1_step_y[i]   <= (region_by[0] ? wide_b[i] << 2 : '0)
                        + (region_by[1] ? wide_b[i] << 3 : '0);
      s1_a[i]        <= edge_a[i];
      s1_b[i]        <= edge_b[i];
      s1_ab[i]       <= {edge_a[i][15], edge_a[i]} + {edge_b[i][15], edge_b[i]};
    end
    s1_z_origin_x <= z0[31:8] + (region_bx[0] ? zx << 2 : '0);
    s1_z_step_x   <= (region_bx[1] ? zx << 3 : '0) + (region_bx[2] ? zx << 4 : '0);
    s1_z_step_y   <= (region_by[0] ? zy << 2 : '0) + (region_by[1] ? zy << 3 : '0);
    s1_z_low      <= z0[7:0];
    s1_zx         <= zx;
    s1_zy         <= zy;
  end

  // STAGE 2 ORIGIN SUMS
  logic                   s2_none;
  logic                   s2_last;
  logic [BIN_TAG_W-1:0]   s2_tag;
  logic [REC_INDEX_W-1:0] s2_index;
  logic                   s2_full;
  logic                   s2_block4;
  logic                   s2_block16;
  logic [2:0]             s2_bx;
  logic [2:0]             s2_by;
  logic [EW-1:0]          s2_origin_x [3];
  logic [EW-1:0]          s2_step_y [3];
  logic [15:0]            s2_a [3];
  logic [15:0]            s2_b [3];
  logic [16:0]            s2_ab [3];
  logic [23:0]            s2_z_origin_x;
  logic [23:0]            s2_z_step_y;
  logic [7:0]             s2_z_low;
  logic [23:0]            s2_zx;
  logic [23:0]            s2_zy;

  logic [EW-1:0] s1_wide_b [3];

  always_comb begin
    for (int i = 0; i < 3; i++)
      s1_wide_b[i] = {{(EW-16){s1_b[i][15]}}, s1_b[i]};
  end

  always_ff @(posedge s2_clk) begin
    s2_none    <= s1_none;
    s2_last    <= s1_last;
    s2_tag     <= s1_tag;
    s2_index   <= s1_index;
    s2_full    <= s1_full;
    s2_block4  <= s1_block4;
    s2_block16 <= s1_block16;
    s2_bx      <= s1_bx;
    s2_by      <= s1_by;
    for (int i = 0; i < 3; i++) begin
      s2_origin_x[i] <= s1_origin_x[i] + s1_step_x[i];
      s2_step_y[i]   <= s1_step_y[i] + (s1_by[2] ? s1_wide_b[i] << 4 : '0);
      s2_a[i]        <= s1_a[i];
      s2_b[i]        <= s1_b[i];
      s2_ab[i]       <= s1_ab[i];
    end
    s2_z_origin_x <= s1_z_origin_x + s1_z_step_x;
    s2_z_step_y   <= s1_z_step_y + (s1_by[2] ? s1_zy << 4 : '0);
    s2_z_low      <= s1_z_low;
    s2_zx         <= s1_zx;
    s2_zy         <= s1_zy;
  end

  // STAGE 3 ORIGIN AND SLOPE MULTIPLES
  logic [17:0] a18 [3];
  logic [17:0] b18 [3];
  logic [19:0] a20 [3];
  logic [19:0] b20 [3];
  logic [20:0] ab21 [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      a18[i]  = {{2{s2_a[i][15]}}, s2_a[i]};
      b18[i]  = {{2{s2_b[i][15]}}, s2_b[i]};
      a20[i]  = {{4{s2_a[i][15]}}, s2_a[i]};
      b20[i]  = {{4{s2_b[i][15]}}, s2_b[i]};
      ab21[i] = {{4{s2_ab[i][16]}}, s2_ab[i]};
    end
  end

  always_ff @(posedge s3_clk) begin
    next_none    <= s2_none;
    next_last    <= s2_last;
    next_tag     <= s2_tag;
    next_index   <= s2_index;
    next_full    <= s2_full;
    next_block4  <= s2_block4;
    next_block16 <= s2_block16;
    next_bx      <= s2_bx;
    next_by      <= s2_by;
    for (int i = 0; i < 3; i++) begin
      next_origin[i] <= s2_origin_x[i] + s2_step_y[i];
      next_a[i]      <= s2_a[i];
      next_b[i]      <= s2_b[i];
      next_a3[i]     <= a18[i] + (a18[i] << 1);
      next_b3[i]     <= b18[i] + (b18[i] << 1);
      next_a15[i]    <= (a20[i] << 4) - a20[i];
      next_b15[i]    <= (b20[i] << 4) - b20[i];
      next_ab15[i]   <= (ab21[i] << 4) - ab21[i];
    end
    next_z     <= s2_z_origin_x + s2_z_step_y;
    next_z_low <= s2_z_low;
    next_zx    <= s2_zx;
    next_zy    <= s2_zy;
  end

  assign busy = s1_valid | s2_valid | next_valid;

endmodule
