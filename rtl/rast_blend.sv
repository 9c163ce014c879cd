// Blend of shaded returns into the four color banks.
module rast_blend
  import rast_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // RETURNS
  input  logic                       ret_valid,
  input  logic [SH_R_W-1:0]          ret_data,
  input  logic [3:0]                 ret_mask,       // surviving mask, two cycles after ret_valid

  // FRAME STATE
  input  logic [BLEND_W-1:0]         blend_control,

  // BLEND WRITE
  output logic                       clear_valid,
  output logic [QUAD_POS_W-1:0]      clear_pos,
  output logic [2:0]                 stat_pixels,

  // CLEAR AND WRITEBACK ACCESS
  input  logic                       mt_read,
  input  logic [BANK_ADDR_W-1:0]     mt_raddr,
  input  logic                       mt_write,
  input  logic [BANK_ADDR_W-1:0]     mt_waddr,
  input  logic [31:0]                mt_wdata,
  output logic [4*BANK_DATA_W-1:0]   bank_data,

  output logic                       busy
);

  localparam int LATENCY = 9;              // return register to bank write register

  logic [3:0]             read_enable;
  logic [BANK_ADDR_W-1:0] read_addr;
  logic [BANK_DATA_W-1:0] bank_rdata [BANKS];

  logic [LATENCY-1:1]     stage_valid;
  logic [QUAD_POS_W-1:0]  stage_pos [1:LATENCY-1];
  logic [3:0]             stage_mask [3:LATENCY-1];
  logic [127:0]           color_1;
  logic [127:0]           color_2;
  logic [127:0]           color_3;
  logic [127:0]           destination_3;
  logic [127:0]           result_8;

  logic [3:0]             write_enable;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic [127:0]           write_data;
  logic [3:0]             write_mask;
  logic [BANK_DATA_W-1:0] upper_mask;
  logic [BANK_DATA_W-1:0] lower_mask;

  logic                   blend_enable;
  logic [3:0]             source_rgb;
  logic [3:0]             destination_rgb;
  logic [3:0]             source_a;
  logic [3:0]             destination_a;
  logic [2:0]             equation_rgb;
  logic [2:0]             equation_a;

  assign blend_enable = blend_control[0];
  assign source_rgb = blend_control[4:1];
  assign destination_rgb = blend_control[8:5];
  assign source_a = blend_control[12:9];
  assign destination_a = blend_control[16:13];
  assign equation_rgb = blend_control[19:17];
  assign equation_a = blend_control[22:20];

  // DESTINATION READ
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_enable <= 4'b0000;
    else if (mt_read)
      read_enable <= 4'b1111;
    else if (ret_valid)
      read_enable <= ret_data[0] ? 4'b1100 : 4'b0011;
    else
      read_enable <= 4'b0000;
  end

  always_ff @(posedge clk) begin
    read_addr <= mt_read ? mt_raddr : {ret_data[7:4], ret_data[3:1]};
  end

  rast_rf_2p_128x64 u_color_bank0 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[0]),
    .raddr (read_addr),
    .rdata (bank_rdata[0]),
    .write (write_enable[0]),
    .waddr (write_addr),
    .wdata (write_data[63:0]),
    .wmask (upper_mask)
  );

  rast_rf_2p_128x64 u_color_bank1 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[1]),
    .raddr (read_addr),
    .rdata (bank_rdata[1]),
    .write (write_enable[1]),
    .waddr (write_addr),
    .wdata (write_data[127:64]),
    .wmask (lower_mask)
  );

  rast_rf_2p_128x64 u_color_bank2 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[2]),
    .raddr (read_addr),
    .rdata (bank_rdata[2]),
    .write (write_enable[2]),
    .waddr (write_addr),
    .wdata (write_data[63:0]),
    .wmask (upper_mask)
  );

  rast_rf_2p_128x64 u_color_bank3 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[3]),
    .raddr (read_addr),
    .rdata (bank_rdata[3]),
    .write (write_enable[3]),
    .waddr (write_addr),
    .wdata (write_data[127:64]),
    .wmask (lower_mask)
  );

  assign upper_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};
  assign lower_mask = {{32{write_mask[3]}}, {32{write_mask[2]}}};

  always_ff @(posedge clk) begin
    bank_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LATENCY-2:1], ret_valid};
  end

  always_ff @(posedge clk) begin
    stage_pos[1] <= ret_data[7:0];
    for (int s = 2; s < LATENCY; s++)
      stage_pos[s] <= stage_pos[s-1];
    stage_mask[3] <= ret_mask;
    for (int s = 4; s < LATENCY; s++)
      stage_mask[s] <= stage_mask[s-1];
  end

  always_ff @(posedge clk) begin
    color_1 <= ret_data[135:8];
    color_2 <= color_1;
    color_3 <= color_2;
  end

  // CHANNELS
  always_comb begin
    for (int p = 0; p < 4; p++)
      destination_3[32*p +: 32] = stage_pos[3][0] ? bank_data[128 + 32*p +: 32] : bank_data[32*p +: 32];
  end

  for (genvar p = 0; p < 4; p++) begin : gen_pixel
    for (genvar c = 0; c < 4; c++) begin : gen_channel
      rast_blend_channel u_channel (
        .clk                (clk),
        .source             (color_3[32*p + 8*c +: 8]),
        .destination        (destination_3[32*p + 8*c +: 8]),
        .source_alpha       (color_3[32*p + 24 +: 8]),
        .destination_alpha  (destination_3[32*p + 24 +: 8]),
        .source_factor      (c == 3 ? source_a : source_rgb),
        .destination_factor (c == 3 ? destination_a : destination_rgb),
        .equation           (c == 3 ? equation_a : equation_rgb),
        .enable             (blend_enable),
        .result             (result_8[32*p + 8*c +: 8])
      );
    end
  end

  // BANK WRITE
  // The pending bit of the position clears on the edge that writes the bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'b0000;
      clear_valid <= 1'b0;
      stat_pixels <= 3'd0;
    end else begin
      if (mt_write)
        write_enable <= 4'b1111;
      else if (stage_valid[LATENCY-1])
        write_enable <= stage_pos[LATENCY-1][0] ? 4'b1100 : 4'b0011;
      else
        write_enable <= 4'b0000;
      clear_valid <= stage_valid[LATENCY-1];
      if (clear_valid)
        stat_pixels <= 3'(write_mask[0]) + 3'(write_mask[1]) + 3'(write_mask[2]) + 3'(write_mask[3]);
      else
        stat_pixels <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= mt_write ? mt_waddr : {stage_pos[LATENCY-1][7:4], stage_pos[LATENCY-1][3:1]};
    write_data <= mt_write ? {4{mt_wdata}} : result_8;
    write_mask <= mt_write ? 4'b1111 : stage_mask[LATENCY-1];
    clear_pos <= stage_pos[LATENCY-1];
  end

  assign busy = (stage_valid != '0) | clear_valid;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(ret_valid && mt_read))
        else $error("return during a bank maintenance read");
      assert (!(stage_valid[LATENCY-1] && mt_write))
        else $error("blend write during a bank maintenance write");
    end
  end

endmodule
