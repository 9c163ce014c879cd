// Writeback of one slice row at the gather head: pass grants, credits, word buffer and burst addresses.
module rast_wb_row
  import rast_pkg::*;
#(
  parameter int ENTRIES = 6,               // beats of two words
  parameter int HEAD_STAGE_DEPTH = 6,      // words queued by the chain stage of column 0
  parameter int STAGE_DEPTH = 2            // words queued by each other chain stage
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // FRAME
  input  logic [ADDR_W-1:0]    color_base,
  input  logic [23:0]          color_pitch,
  input  logic [ADDR_W-1:0]    depth_base,
  input  logic [23:0]          depth_pitch,
  input  logic [15:0]          surface_width,
  input  logic [15:0]          surface_height,
  input  logic                 depth_store,

  // TILES OF THE ROW'S SLICES, IN ASSIGNMENT ORDER
  input  logic                 tile_valid,
  input  logic [1:0]           tile_column,
  input  logic [7:0]           tile_x,
  input  logic [7:0]           tile_y,

  // WRITEBACK REQUESTS AND CHAIN
  input  logic [SLICE_COLUMNS-1:0] wb_req,
  output logic                 credit_valid,
  output logic [1:0]           credit_column,
  input  logic                 word_valid,
  input  logic [WB_W-1:0]      word_data,
  input  logic                 word_last,
  input  logic                 word_depth,
  output logic [1:0]           hop_credit,

  // BURST ADDRESSES
  output logic                 aw_want,
  output logic [ADDR_W-1:0]    aw_addr,
  output logic                 aw_tile_last,
  input  logic                 aw_take,

  // BURST DATA
  output logic                 w_want,
  output logic [2*WB_W-1:0]    w_data,
  output logic [2*WB_W/8-1:0]  w_strb,
  output logic                 w_last,
  input  logic                 w_take,

  output logic                 tile_done
);

  localparam int COLUMNS = SLICE_COLUMNS;
  localparam int PASS_ENTRIES = WB_WORDS / 2;
  localparam int CHAIN_WORDS = HEAD_STAGE_DEPTH + (COLUMNS - 1) * (STAGE_DEPTH - 1);
  localparam int SPACE_W = $clog2(2 * ENTRIES + CHAIN_WORDS + 1);

  // Words that the chain can hold for a pass of each column, on top of the head's buffer. The
  // granted column's own stage counts whole, every stage west of it one word short, which
  // covers a slot credit still on its way east when the stage ahead stops.
  function automatic logic [SPACE_W-1:0] chain_words(input logic [1:0] column);
    if (column == 2'd0)
      return SPACE_W'(HEAD_STAGE_DEPTH);
    return SPACE_W'(HEAD_STAGE_DEPTH - 1 + STAGE_DEPTH) + SPACE_W'(column - 2'd1) * SPACE_W'(STAGE_DEPTH - 1);
  endfunction

  // ===========================================================================
  // TILES AND REQUESTS PER COLUMN
  // ===========================================================================
  logic [1:0]  tile_count [COLUMNS];
  logic [7:0]  tile_qx    [COLUMNS][2];
  logic [7:0]  tile_qy    [COLUMNS][2];
  logic [1:0]  pending    [COLUMNS];
  logic        next_depth [COLUMNS];

  // ===========================================================================
  // PASS GRANT
  // ===========================================================================
  // One pass of the row is credited at a time. The next grant waits for the last word of the
  // previous pass, so the chain never carries two slices' words at once.
  logic        pass_open;
  logic [7:0]  credits_left;
  logic [SPACE_W-1:0] space;               // head and chain words not yet promised to a credit
  logic [1:0]  rr_next;
  logic [1:0]  grant_column;
  logic        grant_found;
  logic        grant;
  logic        grant_kind;
  logic        grant_last;
  logic        pass_kind;
  logic        calc_busy;
  logic [1:0]  ctx_count;
  logic        ctx_wr;
  logic        word_in;
  logic        entry_pop;
  logic        credit_issue;
  logic        pass_end;
  logic [1:0]  pass_column;

  // The chain is reset on the head's edge, so a word never arrives before the head is ready.
  assign word_in = word_valid;
  assign credit_issue = !grant && credits_left != 8'd0 && space != '0;
  assign pass_end = word_in && word_last;

  always_comb begin
    grant_found = 1'b0;
    grant_column = rr_next;
    for (int i = 0; i < COLUMNS; i++) begin
      if (!grant_found && pending[2'(rr_next + 2'(i))] != 2'd0) begin
        grant_found = 1'b1;
        grant_column = 2'(rr_next + 2'(i));
      end
    end
  end

  assign grant = grant_found && !pass_open && ctx_count != 2'd2 && !calc_busy;
  assign grant_kind = next_depth[grant_column];
  assign grant_last = grant_kind || !depth_store;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic tile_push;
    logic tile_pop;
    logic granted;

    assign tile_push = tile_valid && tile_column == 2'(c);
    assign granted = grant && grant_column == 2'(c);
    assign tile_pop = granted && grant_last;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_count[c] <= '0;
        pending[c] <= '0;
        next_depth[c] <= 1'b0;
      end else begin
        tile_count[c] <= tile_count[c] + 2'(tile_push) - 2'(tile_pop);
        pending[c] <= pending[c] + 2'(wb_req[c]) - 2'(granted);
        if (granted)
          next_depth[c] <= !grant_last;
      end
    end

    always_ff @(posedge clk) begin
      if (tile_pop) begin
        tile_qx[c][0] <= tile_push && tile_count[c] == 2'd1 ? tile_x : tile_qx[c][1];
        tile_qy[c][0] <= tile_push && tile_count[c] == 2'd1 ? tile_y : tile_qy[c][1];
      end else if (tile_push && tile_count[c] == 2'd0) begin
        tile_qx[c][0] <= tile_x;
        tile_qy[c][0] <= tile_y;
      end
      if (tile_push && (tile_count[c] == 2'd2 || (tile_count[c] == 2'd1 && !tile_pop))) begin
        tile_qx[c][1] <= tile_x;
        tile_qy[c][1] <= tile_y;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && check_key == 32'hA5C3_A5C3) begin
        assert (!(granted && tile_count[c] == 2'd0))
          else $error("writeback pass granted to column %0d with no tile", c);
        assert (!(wb_req[c] && pending[c] == 2'd3))
          else $error("writeback request overflow at column %0d", c);
      end
    end
  end

  // The chain's words are added to the space at the grant and taken off again when the last
  // word of the pass reaches the head, since the chain is empty from then on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_open <= 1'b0;
      credits_left <= '0;
      rr_next <= '0;
      credit_valid <= 1'b0;
      space <= SPACE_W'(2 * ENTRIES);
      pass_kind <= 1'b0;
      pass_column <= '0;
    end else begin
      if (grant) begin
        pass_open <= 1'b1;
        credits_left <= 8'(WB_WORDS);
        rr_next <= grant_column + 2'd1;
        pass_kind <= grant_kind;
        pass_column <= grant_column;
      end else begin
        if (pass_end)
          pass_open <= 1'b0;
        if (credit_issue)
          credits_left <= credits_left - 8'd1;
      end
      credit_valid <= credit_issue;
      space <= space - SPACE_W'(credit_issue) + (entry_pop ? SPACE_W'(2) : '0)
               + (grant ? chain_words(grant_column) : '0) - (pass_end ? chain_words(pass_column) : '0);
    end
  end

  // SLOT CREDITS TO COLUMN 0
  always_ff @(posedge clk) begin
    if (!rst_n)
      hop_credit <= '0;
    else
      hop_credit <= entry_pop ? 2'd2 : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (grant)
      credit_column <= grant_column;
  end

  always_ff @(posedge clk) begin
    if (rst_n && word_in && check_key == 32'hA5C3_A5C3) begin
      assert (word_depth == pass_kind)
        else $error("writeback word of the wrong pass kind");
    end
  end

  // ===========================================================================
  // WORD BUFFER
  // ===========================================================================
  // Two consecutive words of a tile row form one 512-bit beat; a pass is 64 entries.
  localparam int BUFFER_POINTER_W = $clog2(ENTRIES);

  logic [BUFFER_POINTER_W-1:0] buffer_wr;
  logic [BUFFER_POINTER_W-1:0] buffer_rd;
  logic                        buffer_half;
  logic [BUFFER_POINTER_W:0]   buffer_count;
  logic [ENTRIES-1:0][2*WB_W-1:0] beat;

  // Each half of each entry is a register of its own with a load enable. Clock gates in their
  // place spread one tree each over the head and clocked these registers far after the rest.
  // The free half at the write pointer takes the chain's word in every cycle, so its enable does
  // not wait for the word's valid, and a word is kept by moving the pointer. The enables and the
  // read selects are one-hot registers, so no pointer decode lies ahead of their wide fanout.
  logic [ENTRIES-1:0] load_low;
  logic [ENTRIES-1:0] load_high;
  (* fsm_encoding = "none" *) logic [ENTRIES-1:0] read_select;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [WB_W-1:0] low;
    logic [WB_W-1:0] high;

    always_ff @(posedge clk) begin
      if (load_low[i])
        low <= word_data;
    end

    always_ff @(posedge clk) begin
      if (load_high[i])
        high <= word_data;
    end

    assign beat[i] = {high, low};
  end

  always_comb begin
    w_data = '0;
    for (int i = 0; i < ENTRIES; i++)
      w_data = w_data | ({2*WB_W{read_select[i]}} & beat[i]);
  end

  logic [BUFFER_POINTER_W-1:0] buffer_wr_next;
  logic                        buffer_half_next;
  logic [BUFFER_POINTER_W:0]   buffer_count_next;

  always_comb begin
    buffer_half_next = buffer_half ^ word_in;
    buffer_wr_next = buffer_wr;
    if (word_in && buffer_half)
      buffer_wr_next = (buffer_wr == BUFFER_POINTER_W'(ENTRIES - 1)) ? '0 : buffer_wr + 1'b1;
    buffer_count_next = buffer_count + (BUFFER_POINTER_W+1)'(word_in && buffer_half)
                        - (BUFFER_POINTER_W+1)'(entry_pop);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_wr <= '0;
      buffer_rd <= '0;
      buffer_half <= 1'b0;
      buffer_count <= '0;
      read_select <= ENTRIES'(1);
      load_low <= ENTRIES'(1);
      load_high <= '0;
    end else begin
      buffer_half <= buffer_half_next;
      buffer_wr <= buffer_wr_next;
      if (entry_pop) begin
        buffer_rd <= (buffer_rd == BUFFER_POINTER_W'(ENTRIES - 1)) ? '0 : buffer_rd + 1'b1;
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      buffer_count <= buffer_count_next;
      for (int i = 0; i < ENTRIES; i++) begin
        load_low[i] <= !buffer_half_next && buffer_wr_next == BUFFER_POINTER_W'(i)
                       && buffer_count_next != (BUFFER_POINTER_W+1)'(ENTRIES);
        load_high[i] <= buffer_half_next && buffer_wr_next == BUFFER_POINTER_W'(i);
      end
    end
  end

  // ===========================================================================
  // PASS CONTEXTS
  // ===========================================================================
  logic              ctx_valid   [2];
  logic              ctx_kind    [2];
  logic              ctx_last    [2];       // last pass of its bin
  logic [7:0]        ctx_x       [2];
  logic [7:0]        ctx_y       [2];
  logic              ctx_ready   [2];
  logic              ctx_aw_done [2];
  logic [ADDR_W-1:0] ctx_addr    [2];
  logic [5:0]        ctx_rows    [2];       // tile rows written, 0 when the tile is outside
  logic [31:0]       ctx_mask    [2];       // pixels of a row inside the surface

  // ADDRESS CALCULATION
  // Tile address = base + 128*tile_x + 32*tile_y*pitch, with the product formed one bit of
  // tile_y per cycle, so no multiplier is needed.
  logic              calc_slot;
  logic [3:0]        calc_step;
  logic [31:0]       calc_product;
  logic [ADDR_W-1:0] calc_base;
  logic [5:0]        calc_rows;
  logic [5:0]        calc_columns;
  logic [23:0]       calc_pitch;
  logic [16:0]       rows_left;
  logic [16:0]       columns_left;
  logic [23:0]       calc_addend;          // the pitch, held through the steps
  logic [7:0]        calc_y;               // tile_y, shifted out from the top bit

  assign calc_pitch = ctx_kind[calc_slot] ? depth_pitch : color_pitch;
  assign rows_left = {1'b0, surface_height} - {4'd0, ctx_y[calc_slot], 5'd0};
  assign columns_left = {1'b0, surface_width} - {4'd0, ctx_x[calc_slot], 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      calc_busy <= 1'b0;
      calc_step <= '0;
      calc_slot <= 1'b0;
    end else if (grant) begin
      calc_busy <= 1'b1;
      calc_step <= '0;
      calc_slot <= ctx_wr;
    end else if (calc_busy) begin
      calc_step <= calc_step + 4'd1;
      if (calc_step == 4'd9)
        calc_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (calc_busy) begin
      if (calc_step == 4'd0) begin
        calc_base <= (ctx_kind[calc_slot] ? depth_base : color_base) + {25'd0, ctx_x[calc_slot], 7'd0};
        calc_product <= '0;
        calc_addend <= calc_pitch;
        calc_y <= ctx_y[calc_slot];
        if (rows_left[16] || rows_left == 17'd0)
          calc_rows <= 6'd0;
        else if (rows_left >= 17'd32)
          calc_rows <= 6'd32;
        else
          calc_rows <= rows_left[5:0];
        if (columns_left[16] || columns_left == 17'd0)
          calc_columns <= 6'd0;
        else if (columns_left >= 17'd32)
          calc_columns <= 6'd32;
        else
          calc_columns <= columns_left[5:0];
      end else if (calc_step <= 4'd8) begin
        calc_product <= {calc_product[30:0], 1'b0} + (calc_y[7] ? {8'd0, calc_addend} : 32'd0);
        calc_y <= {calc_y[6:0], 1'b0};
      end
    end
  end

  // CONTEXT QUEUE
  logic aw_slot;
  logic w_slot;
  logic aw_finish;
  logic w_finish;
  logic calc_done;

  assign calc_done = calc_busy && calc_step == 4'd9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_wr <= 1'b0;
      ctx_count <= '0;
      for (int i = 0; i < 2; i++) begin
        ctx_valid[i] <= 1'b0;
        ctx_ready[i] <= 1'b0;
        ctx_aw_done[i] <= 1'b0;
      end
    end else begin
      if (grant)
        ctx_wr <= !ctx_wr;
      ctx_count <= ctx_count + 2'(grant) - 2'(w_finish);
      for (int i = 0; i < 2; i++) begin
        if (grant && ctx_wr == 1'(i)) begin
          ctx_valid[i] <= 1'b1;
          ctx_ready[i] <= 1'b0;
          ctx_aw_done[i] <= 1'b0;
        end else begin
          if (w_finish && w_slot == 1'(i))
            ctx_valid[i] <= 1'b0;
          if (calc_done && calc_slot == 1'(i))
            ctx_ready[i] <= 1'b1;
          if (aw_finish && aw_slot == 1'(i))
            ctx_aw_done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (grant && ctx_wr == 1'(i)) begin
        ctx_kind[i] <= grant_kind;
        ctx_last[i] <= grant_last;
        ctx_x[i] <= tile_qx[grant_column][0];
        ctx_y[i] <= tile_qy[grant_column][0];
      end
      if (calc_done && calc_slot == 1'(i)) begin
        ctx_addr[i] <= calc_base + {3'd0, calc_product, 5'd0};
        ctx_rows[i] <= (calc_columns == 6'd0) ? 6'd0 : calc_rows;
        for (int k = 0; k < 32; k++)
          ctx_mask[i][k] <= 6'(k) < calc_columns;
      end
    end
  end

  // ===========================================================================
  // BURST ADDRESSES
  // ===========================================================================
  // Addresses run at most two bursts ahead of the data, and only as far as the buffer holds
  // data for them, so the other row's bursts are not held up behind missing words.
  logic        aw_started;
  logic [5:0]  aw_row;
  logic [1:0]  ahead;
  logic [23:0] aw_pitch;

  assign aw_pitch = ctx_kind[aw_slot] ? depth_pitch : color_pitch;
  assign aw_finish = aw_started && aw_row == ctx_rows[aw_slot];
  assign aw_want = aw_started && aw_row != ctx_rows[aw_slot] && ahead != 2'd2
                   && 32'(buffer_count) > 32'(ahead) * 2;
  assign aw_tile_last = ctx_last[aw_slot] && aw_row == ctx_rows[aw_slot] - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_started <= 1'b0;
      aw_slot <= 1'b0;
      aw_row <= '0;
    end else if (!aw_started) begin
      if (ctx_valid[aw_slot] && ctx_ready[aw_slot] && !ctx_aw_done[aw_slot]) begin
        aw_started <= 1'b1;
        aw_row <= '0;
      end
    end else if (aw_finish) begin
      aw_started <= 1'b0;
      aw_slot <= !aw_slot;
    end else if (aw_take) begin
      aw_row <= aw_row + 6'd1;
    end
  end

  // The next row's address is kept ready in a register of its own, so that aw_take, which comes
  // from the head's arbitration late in the cycle, only selects it.
  logic [ADDR_W-1:0] aw_addr_next;

  always_ff @(posedge clk) begin
    if (!aw_started) begin
      aw_addr <= ctx_addr[aw_slot];
      aw_addr_next <= ctx_addr[aw_slot] + {16'd0, aw_pitch};
    end else if (aw_take) begin
      aw_addr <= aw_addr_next;
      aw_addr_next <= aw_addr_next + {16'd0, aw_pitch};
    end
  end

  // ===========================================================================
  // BURST DATA
  // ===========================================================================
  logic [5:0]  w_entry;
  logic [4:0]  w_row;
  logic        w_beat;
  logic        head_ok;
  logic        row_written;
  logic        drop;
  logic [15:0] pixel_mask;

  assign w_row = w_entry[5:1];
  assign w_beat = w_entry[0];
  assign head_ok = buffer_count != '0 && ctx_valid[w_slot] && ctx_ready[w_slot];
  assign row_written = {1'b0, w_row} < ctx_rows[w_slot];
  assign drop = head_ok && !row_written;
  assign w_want = head_ok && row_written;
  assign w_last = w_beat;
  assign pixel_mask = w_beat ? ctx_mask[w_slot][31:16] : ctx_mask[w_slot][15:0];
  assign entry_pop = drop || w_take;
  assign w_finish = entry_pop && w_entry == 6'(PASS_ENTRIES - 1);

  always_comb begin
    for (int k = 0; k < 16; k++)
      w_strb[4*k +: 4] = {4{pixel_mask[k]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_entry <= '0;
      w_slot <= 1'b0;
      ahead <= '0;
      tile_done <= 1'b0;
    end else begin
      if (entry_pop)
        w_entry <= w_entry + 6'd1;
      if (w_finish)
        w_slot <= !w_slot;
      ahead <= ahead + 2'(aw_take) - 2'(w_take && w_last);
      tile_done <= w_finish && ctx_last[w_slot] && ctx_rows[w_slot] == 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(w_take && !w_want))
        else $error("beat taken from a row with none ready");
      assert (!(w_finish && !ctx_aw_done[w_slot] && !aw_finish))
        else $error("pass data finished before its addresses");
      assert (!(word_in && buffer_half && buffer_count == (BUFFER_POINTER_W+1)'(ENTRIES)))
        else $error("writeback buffer overflow");
      assert (read_select == ENTRIES'(1) << buffer_rd)
        else $error("writeback buffer read select off its pointer");
      assert (!word_in || (buffer_half ? load_high : load_low) == ENTRIES'(1) << buffer_wr)
        else $error("writeback word arrives with no buffer half loading it");
    end
  end

endmodule
