// Early depth, scoreboard, shader link, blend, clear and writeback of a slice.
module rast_back
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   link_rst_n,     // shader link registers, straight from the slice port
  input  logic                   depth_rst_n,    // input queue, early depth and survivor queue
  input  logic                   score_rst_n,    // scoreboard
  input  logic                   blend_rst_n,    // blend, clear and writeback, sequencing
  input  logic                   test_en,

  input  logic                   fq_valid,
  output logic                   fq_ready,
  input  logic                   fq_end,
  input  logic [BIN_TAG_W-1:0]   fq_tag,
  input  logic [REC_INDEX_W-1:0] fq_rec,
  input  logic [QUAD_POS_W-1:0]  fq_pos,
  input  logic [3:0]             fq_mask,
  input  logic [127:0]           fq_z,

  input  logic                   cfg_frame_start,
  input  logic [31:0]            cfg_clear_color,
  input  logic [31:0]            cfg_clear_depth,
  input  logic [2:0]             cfg_depth_func,
  input  logic                   cfg_depth_write,
  input  logic                   cfg_depth_store,
  input  logic [BLEND_W-1:0]     cfg_blend,

  output logic                   bin_credit,

  output logic                   wb_req,
  input  logic                   wb_credit,
  output logic                   wb_valid,
  output logic [WB_W-1:0]        wb_data,
  output logic                   wb_last,
  output logic                   wb_depth,

  output logic                   sh_q_valid,
  input  logic                   sh_q_ready,
  output logic [SH_Q_W-1:0]      sh_q_data,
  input  logic                   sh_r_valid,
  output logic                   sh_r_ready,
  input  logic [SH_R_W-1:0]      sh_r_data,

  output logic [2:0]             stat_pixels,
  output logic                   busy
);

  localparam int FQ_W = 1 + BIN_TAG_W + REC_INDEX_W + QUAD_POS_W + 4 + 128;
  localparam int INPUT_DEPTH = 2;
  localparam int SURVIVOR_DEPTH = 8;
  localparam int SURVIVOR_W = 1 + BIN_TAG_W + REC_INDEX_W + QUAD_POS_W + 4;
  localparam int RETURN_DEPTH = 2;

  // FRAME STATE REGISTERS
  logic                   frame_start;
  logic [31:0]            clear_color;
  logic [31:0]            clear_depth;
  logic [2:0]             depth_func;
  logic                   depth_write;
  logic                   depth_store;
  logic [BLEND_W-1:0]     blend_control;

  // INPUT QUEUE
  logic                   fq_push;
  logic [FQ_W-1:0]        input_head;
  logic                   input_valid;
  logic [$clog2(INPUT_DEPTH):0] input_count;
  logic [$clog2(INPUT_DEPTH):0] input_count_next;
  logic                   input_pop;
  logic                   hold;
  logic                   hold_next;
  logic                   head_end;
  logic [BIN_TAG_W-1:0]   head_tag;
  logic [REC_INDEX_W-1:0] head_rec;
  logic [QUAD_POS_W-1:0]  head_pos;
  logic [3:0]             head_mask;
  logic [127:0]           head_z;

  // SURVIVOR QUEUE
  logic                   survivor_push;
  logic                   survivor_end;
  logic [BIN_TAG_W-1:0]   survivor_tag;
  logic [REC_INDEX_W-1:0] survivor_rec;
  logic [QUAD_POS_W-1:0]  survivor_pos;
  logic [3:0]             survivor_mask;
  logic                   survivor_valid;
  logic                   survivor_pop;
  logic [SURVIVOR_W-1:0]  survivor_head;
  logic [$clog2(SURVIVOR_DEPTH):0] survivor_count;

  // SHADER LINK
  logic                   quad_valid;
  logic                   quad_ready;
  logic [SH_Q_W-1:0]      quad_data;
  logic                   return_valid;
  logic [SH_R_W-1:0]      return_data;
  logic [3:0]             return_mask;
  logic                   return_take;

  // RETURN QUEUE
  logic                   pin_valid;
  logic [SH_R_W-1:0]      pin_data;
  logic                   stored_valid;
  logic [SH_R_W-1:0]      stored_data;
  logic [$clog2(RETURN_DEPTH):0] stored_count;
  logic                   stored_push;
  logic                   stored_pop;
  logic [2:0]             return_load;

  // BANK ACCESS AND STATUS
  logic                   color_read;
  logic [BANK_ADDR_W-1:0] color_raddr;
  logic                   color_write;
  logic [BANK_ADDR_W-1:0] color_waddr;
  logic [31:0]            color_wdata;
  logic [4*BANK_DATA_W-1:0] color_data;
  logic                   depth_read;
  logic [BANK_ADDR_W-1:0] depth_raddr;
  logic                   depth_mt_write;
  logic [BANK_ADDR_W-1:0] depth_waddr;
  logic [31:0]            depth_wdata;
  logic [4*BANK_DATA_W-1:0] depth_data;
  logic                   blend_clear_valid;
  logic [QUAD_POS_W-1:0]  blend_clear_pos;
  logic                   render_enable;
  logic                   end_seen;
  logic                   scoreboard_empty;
  logic                   early_depth_busy;
  logic                   scoreboard_busy;
  logic                   blend_busy;
  logic                   writeback_busy;
  logic                   back_idle;
  logic                   clear_start;
  logic                   clear_done;
  logic                   pass_start;
  logic                   pass_depth;
  logic                   pass_done;
  logic                   control_busy;

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!depth_rst_n)
      frame_start <= 1'b0;
    else
      frame_start <= cfg_frame_start;
  end

  always_ff @(posedge clk) begin
    clear_color <= cfg_clear_color;
    clear_depth <= cfg_clear_depth;
    depth_func <= cfg_depth_func;
    depth_write <= cfg_depth_write;
    depth_store <= cfg_depth_store;
    blend_control <= cfg_blend;
  end

  // INPUT QUEUE
  // After an end-of-bin token no quad is taken until the bin has been written
  // back, so the next bin never tests against the old tile's depth.
  assign fq_push = fq_valid & fq_ready;
  assign input_count_next = input_count + ($clog2(INPUT_DEPTH)+1)'(fq_push) - ($clog2(INPUT_DEPTH)+1)'(input_pop);
  assign hold_next = (hold | (fq_push & fq_end)) & ~bin_credit;

  always_ff @(posedge clk) begin
    if (!depth_rst_n) begin
      hold <= 1'b0;
      fq_ready <= 1'b0;
    end else begin
      hold <= hold_next;
      fq_ready <= ~hold_next & (input_count_next < ($clog2(INPUT_DEPTH)+1)'(INPUT_DEPTH));
    end
  end

  rast_queue #(
    .WIDTH (FQ_W),
    .DEPTH (INPUT_DEPTH)
  ) u_input_queue (
    .clk        (clk),
    .rst_n      (depth_rst_n),
    .push       (fq_push),
    .push_data  ({fq_end, fq_tag, fq_rec, fq_pos, fq_mask, fq_z}),
    .pop        (input_pop),
    .head_valid (input_valid),
    .head_data  (input_head),
    .count      (input_count)
  );

  assign {head_end, head_tag, head_rec, head_pos, head_mask, head_z} = input_head;

  // EARLY DEPTH
  rast_early_depth #(
    .QUEUE_DEPTH (SURVIVOR_DEPTH)
  ) u_early_depth (
    .clk         (clk),
    .rst_n       (depth_rst_n),
    .in_valid    (input_valid),
    .in_take     (input_pop),
    .in_end      (head_end),
    .in_tag      (head_tag),
    .in_rec      (head_rec),
    .in_pos      (head_pos),
    .in_mask     (head_mask),
    .in_z        (head_z),
    .enable      (render_enable & ~frame_start),
    .out_valid   (survivor_push),
    .out_end     (survivor_end),
    .out_tag     (survivor_tag),
    .out_rec     (survivor_rec),
    .out_pos     (survivor_pos),
    .out_mask    (survivor_mask),
    .out_release (survivor_pop),
    .depth_func  (depth_func),
    .depth_write (depth_write),
    .mt_read     (depth_read),
    .mt_raddr    (depth_raddr),
    .mt_write    (depth_mt_write),
    .mt_waddr    (depth_waddr),
    .mt_wdata    (depth_wdata),
    .bank_data   (depth_data),
    .busy        (early_depth_busy)
  );

  rast_queue #(
    .WIDTH (SURVIVOR_W),
    .DEPTH (SURVIVOR_DEPTH)
  ) u_survivor_queue (
    .clk        (clk),
    .rst_n      (depth_rst_n),
    .push       (survivor_push),
    .push_data  ({survivor_end, survivor_tag, survivor_rec, survivor_pos, survivor_mask}),
    .pop        (survivor_pop),
    .head_valid (survivor_valid),
    .head_data  (survivor_head),
    .count      (survivor_count)
  );

  // SCOREBOARD
  rast_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (score_rst_n),
    .in_valid    (survivor_valid),
    .in_take     (survivor_pop),
    .in_end      (survivor_head[SURVIVOR_W-1]),
    .in_tag      (survivor_head[SURVIVOR_W-2 -: BIN_TAG_W]),
    .in_rec      (survivor_head[REC_INDEX_W+QUAD_POS_W+4-1 -: REC_INDEX_W]),
    .in_pos      (survivor_head[QUAD_POS_W+4-1 -: QUAD_POS_W]),
    .in_mask     (survivor_head[3:0]),
    .out_valid   (quad_valid),
    .out_ready   (quad_ready),
    .out_data    (quad_data),
    .lookup_pos  (return_data[7:0]),
    .lookup_mask (return_mask),
    .clear_valid (blend_clear_valid),
    .clear_pos   (blend_clear_pos),
    .end_seen    (end_seen),
    .empty       (scoreboard_empty),
    .busy        (scoreboard_busy)
  );

  // SHADER LINK PORTS
  if (PIXELS_PER_CLOCK == 4) begin : g_quad_port
    rast_skid #(
      .WIDTH (SH_Q_W)
    ) u_quad_skid (
      .clk       (clk),
      .rst_n     (link_rst_n),
      .in_valid  (quad_valid),
      .in_ready  (quad_ready),
      .in_data   (quad_data),
      .out_valid (sh_q_valid),
      .out_ready (sh_q_ready),
      .out_data  (sh_q_data)
    );
  end else begin : g_half_rate_port
    // A quad is issued only into an empty port register, so quads leave at most every
    // other cycle, the rate at which blend takes returns.
    always_ff @(posedge clk) begin
      if (!link_rst_n)
        sh_q_valid <= 1'b0;
      else if (sh_q_valid)
        sh_q_valid <= ~sh_q_ready;
      else
        sh_q_valid <= quad_valid;
    end

    always_ff @(posedge clk) begin
      if (!sh_q_valid)
        sh_q_data <= quad_data;
    end

    assign quad_ready = ~sh_q_valid;
  end

  // RETURN PORT
  // A return is taken when valid and ready are both high, and goes straight into the pin
  // register, which loads every cycle.
  always_ff @(posedge clk) begin
    if (!link_rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= sh_r_valid & sh_r_ready;
  end

  always_ff @(posedge clk) begin
    pin_data <= sh_r_data;
  end

  // RETURN QUEUE
  // The pin register passes straight to blend when the queue is empty and blend takes it.
  assign stored_push = pin_valid & (stored_valid | ~return_take);
  assign stored_pop = stored_valid & return_take;
  assign return_valid = stored_valid | pin_valid;
  assign return_data = stored_valid ? stored_data : pin_data;

  rast_queue #(
    .WIDTH (SH_R_W),
    .DEPTH (RETURN_DEPTH)
  ) u_return_queue (
    .clk        (clk),
    .rst_n      (link_rst_n),
    .push       (stored_push),
    .push_data  (pin_data),
    .pop        (stored_pop),
    .head_valid (stored_valid),
    .head_data  (stored_data),
    .count      (stored_count)
  );

  // Ready for the next cycle is judged from flops alone. The entries still held after this
  // cycle, and a return that this cycle's ready may bring, must leave an entry free for a
  // return taken in the next cycle.
  assign return_load = 3'(stored_count) + 3'(pin_valid) + 3'(sh_r_ready) - 3'(return_take);

  always_ff @(posedge clk) begin
    if (!link_rst_n)
      sh_r_ready <= 1'b0;
    else
      sh_r_ready <= return_load < 3'(RETURN_DEPTH);
  end

  // BLEND
  rast_blend u_blend (
    .clk           (clk),
    .rst_n         (blend_rst_n),
    .ret_valid     (return_valid),
    .ret_data      (return_data),
    .ret_mask      (return_mask),
    .ret_take      (return_take),
    .blend_control (blend_control),
    .clear_valid   (blend_clear_valid),
    .clear_pos     (blend_clear_pos),
    .stat_pixels   (stat_pixels),
    .mt_read       (color_read),
    .mt_raddr      (color_raddr),
    .mt_write      (color_write),
    .mt_waddr      (color_waddr),
    .mt_wdata      (color_wdata),
    .bank_data     (color_data),
    .busy          (blend_busy)
  );

  // CLEAR AND WRITEBACK
  rast_writeback u_writeback (
    .clk         (clk),
    .rst_n       (blend_rst_n),
    .test_en     (test_en),
    .clear_start (clear_start),
    .clear_done  (clear_done),
    .pass_start  (pass_start),
    .pass_depth  (pass_depth),
    .pass_done   (pass_done),
    .depth_store (depth_store),
    .clear_color (clear_color),
    .clear_depth (clear_depth),
    .wb_req      (wb_req),
    .wb_credit   (wb_credit),
    .wb_valid    (wb_valid),
    .wb_data     (wb_data),
    .wb_last     (wb_last),
    .wb_depth    (wb_depth),
    .color_read  (color_read),
    .color_raddr (color_raddr),
    .color_write (color_write),
    .color_waddr (color_waddr),
    .color_wdata (color_wdata),
    .color_data  (color_data),
    .depth_read  (depth_read),
    .depth_raddr (depth_raddr),
    .depth_write (depth_mt_write),
    .depth_waddr (depth_waddr),
    .depth_wdata (depth_wdata),
    .depth_data  (depth_data),
    .busy        (writeback_busy)
  );

  // SEQUENCING
  assign back_idle = ~early_depth_busy & (survivor_count == '0) & ~scoreboard_busy & ~blend_busy & ~writeback_busy;

  rast_back_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (blend_rst_n),
    .frame_start      (frame_start),
    .depth_store      (depth_store),
    .end_seen         (end_seen),
    .scoreboard_empty (scoreboard_empty),
    .back_idle        (back_idle),
    .render_enable    (render_enable),
    .clear_start      (clear_start),
    .clear_done       (clear_done),
    .pass_start       (pass_start),
    .pass_depth       (pass_depth),
    .pass_done        (pass_done),
    .bin_credit       (bin_credit),
    .busy             (control_busy)
  );

  assign busy = control_busy | input_valid | hold;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!blend_rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  // A pass starts only with nothing of the bin left ahead of the scoreboard.
  always_ff @(posedge clk) begin
    if (blend_rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(pass_start && !pass_depth && (input_valid || early_depth_busy || survivor_count != '0 || scoreboard_busy)))
        else $error("writeback pass started with quads in flight");
      assert (!(pass_start && !hold) && !(hold && fq_ready))
        else $error("quad stream open during a writeback pass");
      assert (!(pin_valid && stored_count == ($clog2(RETURN_DEPTH)+1)'(RETURN_DEPTH) && !return_take))
        else $error("return taken with no free queue entry");
    end
  end

endmodule
