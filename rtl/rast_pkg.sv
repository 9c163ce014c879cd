// Shared sizes, field positions and codes of the rasterizer.
`ifndef RAST_PIXELS_PER_CLOCK
`define RAST_PIXELS_PER_CLOCK 2
`endif

package rast_pkg;

  // SIZING
  localparam int PIXELS_PER_CLOCK = `RAST_PIXELS_PER_CLOCK;   // per slice, 2 or 4
  localparam int QUAD_BEATS = 4 / PIXELS_PER_CLOCK;            // cycles a quad spends in blend and depth
  localparam int SLICES = 8;
  localparam int SLICE_COLUMNS = 4;
  localparam logic [5:0] RING_NODE_ID = 6'h21;

  // RECORD (256 bits)
  localparam int REC_W = 256;
  localparam int EDGE_ORIGIN_W = 24;
  localparam int EDGE_SLOPE_W = 16;
  localparam int Z_ORIGIN_W = 32;
  localparam int Z_SLOPE_W = 24;
  localparam int EDGE_W = EDGE_ORIGIN_W + 2 * EDGE_SLOPE_W;   // 56
  // edge i occupies [56*i +: 56] as {dy, dx, origin}
  localparam int REC_Z_LSB = 3 * EDGE_W;                      // 168: {dzdy, dzdx, z0}
  localparam int REC_CODE_LSB = REC_Z_LSB + Z_ORIGIN_W + 2 * Z_SLOPE_W;   // 248
  localparam int EDGE_EVAL_W = 26;         // exact range of E over a tile

  // BLOCK CODE
  localparam int CODE_FULL = 7;            // region fully covered, edges not tested
  localparam int CODE_BLOCK4 = 6;          // region is the 4x4 block code[5:0] = {by, bx}
  localparam int CODE_BLOCK16 = 5;         // with CODE_BLOCK4 low: 16x16 block code[1:0] = {by, bx}

  // BIN COMMAND AND DESCRIPTOR
  localparam int BIN_TAG_W = 12;
  localparam int REC_COUNT_W = 16;
  localparam int REC_INDEX_W = 16;
  localparam int ADDR_W = 40;
  localparam int DESC_TILE_X_LSB = 0;      // [7:0]
  localparam int DESC_TILE_Y_LSB = 8;      // [15:8]
  localparam int DESC_COUNT_LSB = 16;      // [31:16]
  localparam int DESC_ADDR_LSB = 32;       // [71:32], 32-byte aligned

  // QUADS
  localparam int QUAD_POS_W = 8;           // {qy[3:0], qx[3:0]}
  localparam int SH_Q_W = 40;              // {bin_tag, record index, position, mask}
  localparam int SH_R_W = 136;             // {color3, color2, color1, color0, position}
  localparam int BANKS = 4;
  localparam int BANK_ADDR_W = 7;
  localparam int BANK_DATA_W = 64;

  // WRITEBACK
  localparam int WB_W = 256;               // eight pixels of one tile row
  localparam int WB_WORDS = 128;           // words in one pass

  // DEPTH FUNCTIONS
  localparam logic [2:0] DEPTH_NEVER    = 3'd0;
  localparam logic [2:0] DEPTH_LESS     = 3'd1;
  localparam logic [2:0] DEPTH_EQUAL    = 3'd2;
  localparam logic [2:0] DEPTH_LEQUAL   = 3'd3;
  localparam logic [2:0] DEPTH_GREATER  = 3'd4;
  localparam logic [2:0] DEPTH_NOTEQUAL = 3'd5;
  localparam logic [2:0] DEPTH_GEQUAL   = 3'd6;
  localparam logic [2:0] DEPTH_ALWAYS   = 3'd7;

  // BLEND FACTORS
  localparam logic [3:0] FACTOR_ZERO                = 4'd0;
  localparam logic [3:0] FACTOR_ONE                 = 4'd1;
  localparam logic [3:0] FACTOR_SRC_COLOR           = 4'd2;
  localparam logic [3:0] FACTOR_ONE_MINUS_SRC_COLOR = 4'd3;
  localparam logic [3:0] FACTOR_DST_COLOR           = 4'd4;
  localparam logic [3:0] FACTOR_ONE_MINUS_DST_COLOR = 4'd5;
  localparam logic [3:0] FACTOR_SRC_ALPHA           = 4'd6;
  localparam logic [3:0] FACTOR_ONE_MINUS_SRC_ALPHA = 4'd7;
  localparam logic [3:0] FACTOR_DST_ALPHA           = 4'd8;
  localparam logic [3:0] FACTOR_ONE_MINUS_DST_ALPHA = 4'd9;

  // BLEND EQUATIONS
  localparam logic [2:0] EQ_ADD              = 3'd0;
  localparam logic [2:0] EQ_SUBTRACT         = 3'd1;
  localparam logic [2:0] EQ_REVERSE_SUBTRACT = 3'd2;
  localparam logic [2:0] EQ_MIN              = 3'd3;
  localparam logic [2:0] EQ_MAX              = 3'd4;

  // BLEND CONTROL WORD
  localparam int BLEND_W = 23;             // {eq_a, eq_rgb, dst_a, src_a, dst_rgb, src_rgb, enable}

endpackage
