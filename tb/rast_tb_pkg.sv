`timescale 1ns/1ps

package rast_tb_pkg;

  // MEMORY WINDOW
  localparam logic [39:0] MEM_BASE = 40'h5A_0000_0000;
  localparam int MEM_WORDS = 65536;

  // Expected-file words equal to this are absent and come from the default image.
  localparam logic [255:0] SENTINEL = {8{32'hBAD05EED}};

  // CASE CONFIGURATION LAYOUT
  localparam int CFG_WORDS = 4096;
  localparam int CFG_READ_ERRORS = 64;
  localparam int CFG_WRITE_ERRORS = 96;
  localparam int CFG_FRAMES = 128;
  localparam int CFG_FRAME_WORDS = 32;
  localparam int MAX_ERRORS = 32;

  localparam int F_REGISTERS = 0;           // ring registers 0x02 to 0x0F
  localparam int F_BINS_DONE = 14;
  localparam int F_ERROR_FLAGS = 15;
  localparam int F_SKIPPED = 16;
  localparam int F_PIXELS = 17;
  localparam int F_BURSTS = 18;
  localparam int F_COLOR_START = 19;
  localparam int F_COLOR_WORDS = 20;
  localparam int F_DEPTH_START = 21;
  localparam int F_DEPTH_WORDS = 22;
  localparam int F_READ_START = 23;
  localparam int F_READ_WORDS = 24;
  localparam int F_QUAD_SUM = 25;

  // RING
  localparam logic [5:0] NODE = 6'h21;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_BIN_BASE_LO = 8'h02;
  localparam logic [7:0] REG_CLEAR_COLOR = 8'h0C;
  localparam logic [7:0] REG_BLEND_CTRL = 8'h0F;
  localparam logic [7:0] REG_BINS_DONE = 8'h10;
  localparam logic [7:0] REG_ERROR_FLAGS = 8'h11;
  localparam logic [7:0] REG_SKIPPED = 8'h12;
  localparam logic [7:0] REG_PIXELS = 8'h13;
  localparam logic [7:0] REG_BUSY_CYCLES = 8'h14;
  localparam logic [7:0] REG_ID = 8'h15;

  // SHADER MODES
  localparam int SHADER_ORDERED = 0;
  localparam int SHADER_RANDOM = 1;
  localparam int SHADER_MINIMUM = 2;
  localparam int SHADER_REORDER = 3;
  localparam int SHADER_SWEEP = 4;          // latency steps from latency_min to latency_max, quad by quad
  localparam int SHADER_BURST = 5;          // holds BURST_QUADS quads, then returns them newest first, back to back
  localparam int BURST_QUADS = 64;

  // SHADER COUNTS
  localparam int COUNT_REORDERED = 0;       // returns that overtook an older quad
  localparam int COUNT_REUSED = 1;          // quads taken within 16 cycles of a return at their position
  localparam int COUNT_QUICK_BINS = 2;      // bins whose first return came sooner than a limit after their first quad
  localparam int COUNT_DRAINED_BINS = 3;    // bins with no return outstanding when their last quad was taken
  localparam int COUNT_PROBE_PAIRS = 4;     // consecutive probe quads of the directed case
  localparam int COUNT_PROBES_APART = 5;    // of those, pairs not taken limit cycles apart
  localparam int COUNT_BINS = 6;
  localparam int COUNT_HELD_RETURNS = 7;    // cycles with a return offered and r_ready low
  localparam int COUNT_FULL_BURSTS = 8;     // bursts that held BURST_QUADS quads

  // Color of pixel k of a quad, as the model's shade().
  function automatic logic [31:0] shade(input logic [11:0] tag, input logic [15:0] record_index,
                                        input logic [7:0] position, input logic [1:0] pixel);
    logic [31:0] h;
    h = 32'(tag) * 32'h9E3779B1 + 32'(record_index) * 32'h85EBCA77
      + 32'(position) * 32'hC2B2AE3D + 32'(pixel) * 32'h27D4EB2F + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Term of the order-free sum over the quads sent, as the model's quad_signature().
  function automatic logic [31:0] quad_signature(input logic [11:0] tag, input logic [15:0] record_index,
                                                 input logic [7:0] position, input logic [3:0] mask);
    return shade(tag, record_index, position, 2'd0) * (32'(mask) * 32'd2 + 32'd1);
  endfunction

  // Content of a memory word that no file loads, as the model's fill_word().
  function automatic logic [255:0] fill_word(input int index);
    logic [255:0] word;
    for (int lane = 0; lane < 8; lane++)
      word[32 * lane +: 32] = (32'(index) * 32'd8 + 32'(lane)) * 32'h9E3779B1 ^ 32'h5A5A5A5A;
    return word;
  endfunction

  // RANDOM NUMBERS
  // xorshift64 with a multiplied output, the same in every simulator
  function automatic logic [63:0] random_next(input logic [63:0] state);
    logic [63:0] s;
    s = state;
    s = s ^ (s >> 12);
    s = s ^ (s << 25);
    s = s ^ (s >> 27);
    return s;
  endfunction

  function automatic logic [31:0] random_value(input logic [63:0] state);
    logic [63:0] product;
    product = state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic logic [63:0] random_seed(input int seed, input int stream);
    logic [63:0] s;
    s = 64'h9E3779B97F4A7C15 * 64'(seed + 1) ^ 64'hD1B54A32D192ED03 * 64'(stream + 7);
    if (s == 0)
      s = 64'h1;
    return s;
  endfunction

  function automatic int popcount4(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

endpackage
