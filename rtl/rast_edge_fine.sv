// Fine edge test of one 4x4 block per cycle, 16 samples against three edges.
module rast_edge_fine
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // BLOCK IN
  input  logic                   block_valid,
  input  logic                   block_end,
  input  logic                   block_full,
  input  logic [2:0]             block_bx,
  input  logic [2:0]             block_by,
  input  logic [BIN_TAG_W-1:0]   block_tag,
  input  logic [REC_INDEX_W-1:0] block_index,
  input  logic [EDGE_EVAL_W-1:0] block_edge [3],
  input  logic [15:0]            block_a [3],
  input  logic [15:0]            block_b [3],
  input  logic [17:0]            block_a3 [3],
  input  logic [17:0]            block_b3 [3],
  input  logic [23:0]            block_z,
  input  logic [7:0]             block_z_low,
  input  logic [23:0]            block_zx,
  input  logic [23:0]            block_zy,

  // TESTED BLOCK OUT
  output logic                   tested_valid,
  output logic                   tested_end,
  output logic [15:0]            tested_mask,      // bit 4*row + column
  output logic [2:0]             tested_bx,
  output logic [2:0]             tested_by,
  output logic [BIN_TAG_W-1:0]   tested_tag,
  output logic [REC_INDEX_W-1:0] tested_index,
  output logic [23:0]            tested_z,
  output logic [7:0]             tested_z_low,
  output logic [23:0]            tested_zx,
  output logic [23:0]            tested_zy,
  output logic [23:0]            tested_zxy,

  output logic                   busy
);

  localparam int EW = EDGE_EVAL_W;

  // ROW BASES
  logic [EW-1:0] row_base [3][4];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [EW-1:0] wide_b;
      wide_b         = {{(EW-16){block_b[i][15]}}, block_b[i]};
      row_base[i][0] = block_edge[i];
      row_base[i][1] = block_edge[i] + wide_b;
      row_base[i][2] = block_edge[i] + (wide_b << 1);
      row_base[i][3] = block_edge[i] + {{(EW-18){block_b3[i][17]}}, block_b3[i]};
    end
  end

  // SAMPLE ROW REGISTERS
  // Every sample row has its own copy of a and 3a, so no coefficient bit drives more than
  // one row of sample adders.
  logic                   row_valid;
  logic                   row_end;
  logic                   row_full;
  logic [2:0]             row_bx;
  logic [2:0]             row_by;
  logic [BIN_TAG_W-1:0]   row_tag;
  logic [REC_INDEX_W-1:0] row_index;
  logic [23:0]            row_z;
  logic [7:0]             row_z_low;
  logic [23:0]            row_zx;
  logic [23:0]            row_zy;
  logic [EW-1:0]          row_edge [3][4];
  logic [15:0]            row_a [3][4];
  logic [17:0]            row_a3 [3][4];

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_valid <= 1'b0;
    else
      row_valid <= block_valid;
  end

  always_ff @(posedge clk) begin
    row_end   <= block_end;
    row_full  <= block_full;
    row_bx    <= block_bx;
    row_by    <= block_by;
    row_tag   <= block_tag;
    row_index <= block_index;
    row_z     <= block_z;
    row_z_low <= block_z_low;
    row_zx    <= block_zx;
    row_zy    <= block_zy;
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        row_edge[i][j] <= row_base[i][j];
        row_a[i][j]    <= block_a[i];
        row_a3[i][j]   <= block_a3[i];
      end
    end
  end

  // SAMPLE TESTS
  logic [15:0] covered [3];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 4; j++) begin
        logic [EW-1:0] wide_a;
        logic [EW-1:0] value1;
        logic [EW-1:0] value2;
        logic [EW-1:0] value3;
        wide_a = {{(EW-16){row_a[i][j][15]}}, row_a[i][j]};
        value1 = row_edge[i][j] + wide_a;
        value2 = row_edge[i][j] + (wide_a << 1);
        value3 = row_edge[i][j] + {{(EW-18){row_a3[i][j][17]}}, row_a3[i][j]};
        covered[i][4*j]     = ~row_edge[i][j][EW-1];
        covered[i][4*j + 1] = ~value1[EW-1];
        covered[i][4*j + 2] = ~value2[EW-1];
        covered[i][4*j + 3] = ~value3[EW-1];
      end
    end
  end

  assign tested_valid = row_valid;
  assign tested_end   = row_end;
  assign tested_mask  = {16{row_full}} | (covered[0] & covered[1] & covered[2]);
  assign tested_bx    = row_bx;
  assign tested_by    = row_by;
  assign tested_tag   = row_tag;
  assign tested_index = row_index;
  assign tested_z     = row_z;
  assign tested_z_low = row_z_low;
  assign tested_zx    = row_zx;
  assign tested_zy    = row_zy;
  assign tested_zxy   = row_zx + row_zy;

  assign busy = row_valid;

endmodule
