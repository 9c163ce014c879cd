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
  output logic                       ret_take,       // last beat of the return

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
  localparam int LANES = PIXELS_PER_CLOCK; // pixels blended per cycle

  logic                   beat;            // lower row of a quad at two pixels per clock
  logic [3:0]             return_banks;
  logic [3:0]             result_banks;
  logic                   write_valid;
  logic [32*LANES-1:0]    beat_colors;
  logic [LANES-1:0]       beat_mask;
  logic [3:0]             read_enable;
  logic [BANK_ADDR_W-1:0] read_addr;
  logic [BANK_DATA_W-1:0] bank_rdata [BANKS];

  logic [LATENCY-1:1]     stage_valid;
  logic [LATENCY-1:1]     stage_beat;
  logic [QUAD_POS_W-1:0]  stage_pos [1:LATENCY-1];
  logic [LANES-1:0]       stage_mask [3:LATENCY-1];
  logic [32*LANES-1:0]    color_1;
  logic [32*LANES-1:0]    color_2;
  logic [32*LANES-1:0]    color_3;
  logic [127:0]           destination_rows;
  logic [32*LANES-1:0]    destination_3;
  logic [32*LANES-1:0]    result_8;

  logic [3:0]             write_enable;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic [32*LANES-1:0]    write_data;
  logic [LANES-1:0]       write_mask;
  logic [BANK_DATA_W-1:0] upper_data;
  logic [BANK_DATA_W-1:0] lower_data;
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

  // RETURN BEATS
  // At two pixels per clock a return is blended in two beats, upper row first, and leaves
  // the return queue with its second beat. Each beat reads and writes one bank word.
  if (PIXELS_PER_CLOCK == 4) begin : g_one_beat
    assign beat = 1'b0;
    assign stage_beat = '0;
    assign ret_take = ret_valid;
    assign return_banks = ret_data[0] ? 4'b1100 : 4'b0011;
    assign result_banks = stage_pos[LATENCY-1][0] ? 4'b1100 : 4'b0011;
    assign write_valid = clear_valid;
    assign beat_colors = ret_data[135:8];
    assign beat_mask = ret_mask;
  end else begin : g_two_beats
    always_ff @(posedge clk) begin
      if (!rst_n)
        beat <= 1'b0;
      else if (ret_valid)
        beat <= ~beat;
    end

    always_ff @(posedge clk) begin
      stage_beat <= {stage_beat[LATENCY-2:1], beat};
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        write_valid <= 1'b0;
      else
        write_valid <= stage_valid[LATENCY-1];
    end

    assign ret_take = ret_valid & beat;
    assign return_banks = 4'(1) << {ret_data[0], beat};
    assign result_banks = 4'(1) << {stage_pos[LATENCY-1][0], stage_beat[LATENCY-1]};
    assign beat_colors = beat ? ret_data[135:72] : ret_data[71:8];
    assign beat_mask = stage_beat[2] ? ret_mask[3:2] : ret_mask[1:0];
  end

  // DESTINATION READ
  always_ff @(posedge clk) begin
    if (!rst_n)
      read_enable <= 4'b0000;
    else if (mt_read)
      read_enable <= 4'b1111;
    else if (ret_valid)
      read_enable <= return_banks;
    else
      read_enable <= 4'b0000;
  end

  always_ff @(posedge clk) begin
    read_addr <= mt_read ? mt_raddr : {ret_data[7:4], ret_data[3:1]};
  end

  // Banks 0 and 2 hold upper rows, banks 1 and 3 lower rows. At two pixels per clock
  // every bank takes the one word of the write data.
  rast_rf_2p_128x64 u_color_bank0 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[0]),
    .raddr (read_addr),
    .rdata (bank_rdata[0]),
    .write (write_enable[0]),
    .waddr (write_addr),
    .wdata (upper_data),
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
    .wdata (lower_data),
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
    .wdata (upper_data),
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
    .wdata (lower_data),
    .wmask (lower_mask)
  );

  assign upper_data = write_data[BANK_DATA_W-1:0];
  assign lower_data = write_data[32*LANES-1 -: BANK_DATA_W];
  assign upper_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};
  assign lower_mask = {{32{write_mask[LANES-1]}}, {32{write_mask[LANES-2]}}};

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
    stage_mask[3] <= beat_mask;
    for (int s = 4; s < LATENCY; s++)
      stage_mask[s] <= stage_mask[s-1];
  end

  always_ff @(posedge clk) begin
    color_1 <= beat_colors;
    color_2 <= color_1;
    color_3 <= color_2;
  end

  // CHANNELS
  // The quad's two bank words are its upper and lower rows. At two pixels per clock the
  // lanes take the row of the beat.
  assign destination_rows = stage_pos[3][0] ? bank_data[255:128] : bank_data[127:0];

  if (PIXELS_PER_CLOCK == 4) begin : g_quad_lanes
    assign destination_3 = destination_rows;
  end else begin : g_row_lanes
    assign destination_3 = stage_beat[3] ? destination_rows[127:64] : destination_rows[63:0];
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_pixel
    for (genvar c = 0; c < 4; c++) begin : gen_channel
      rast_blend_channel u_channel (
        .clk                (clk),
        .source             (color_3[32*l + 8*c +: 8]),
        .destination        (destination_3[32*l + 8*c +: 8]),
        .source_alpha       (color_3[32*l + 24 +: 8]),
        .destination_alpha  (destination_3[32*l + 24 +: 8]),
        .source_factor      (c == 3 ? source_a : source_rgb),
        .destination_factor (c == 3 ? destination_a : destination_rgb),
        .equation           (c == 3 ? equation_a : equation_rgb),
        .enable             (blend_enable),
        .result             (result_8[32*l + 8*c +: 8])
      );
    end
  end

  // BANK WRITE
  // The pending bit of the position clears on the edge that writes the quad's last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 4'b0000;
      clear_valid <= 1'b0;
      stat_pixels <= 3'd0;
    end else begin
      if (mt_write)
        write_enable <= 4'b1111;
      else if (stage_valid[LATENCY-1])
        write_enable <= result_banks;
      else
        write_enable <= 4'b0000;
      clear_valid <= stage_valid[LATENCY-1] & (stage_beat[LATENCY-1] == 1'(QUAD_BEATS - 1));
      if (write_valid)
        stat_pixels <= 3'($countones(write_mask));
      else
        stat_pixels <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= mt_write ? mt_waddr : {stage_pos[LATENCY-1][7:4], stage_pos[LATENCY-1][3:1]};
    write_data <= mt_write ? {LANES{mt_wdata}} : result_8;
    write_mask <= mt_write ? '1 : stage_mask[LATENCY-1];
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
