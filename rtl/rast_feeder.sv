// Bin feeder: reads descriptors and records over AXI4 and hands bins and records to the slices.
module rast_feeder
  import rast_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // FRAME
  input  logic                       frame_start,
  input  logic [ADDR_W-6:0]          bin_base,          // in 32-byte units
  input  logic [15:0]                bin_count,

  // AXI4 READ ADDRESS
  output logic                       fab_arvalid,
  input  logic                       fab_arready,
  output logic [3:0]                 fab_arid,
  output logic [ADDR_W-1:0]          fab_araddr,
  output logic [7:0]                 fab_arlen,
  output logic [2:0]                 fab_arsize,
  output logic [1:0]                 fab_arburst,
  output logic [3:0]                 fab_arcache,
  output logic [2:0]                 fab_arprot,

  // AXI4 READ DATA
  input  logic                       fab_rvalid,
  output logic                       fab_rready,
  input  logic [3:0]                 fab_rid,
  input  logic [255:0]               fab_rdata,
  input  logic [1:0]                 fab_rresp,
  input  logic                       fab_rlast,

  // SLICE BIN COMMANDS AND RECORDS
  output logic [SLICES-1:0]          bin_valid,
  output logic [BIN_TAG_W-1:0]       bin_tag,
  output logic [REC_COUNT_W-1:0]     bin_records,
  input  logic [SLICES-1:0]          bin_credit,
  output logic [SLICES-1:0]          rec_valid,
  output logic [REC_W-1:0]           rec_data,
  input  logic [SLICES-1:0]          rec_credit,

  // TILE OF EACH ASSIGNED BIN, FOR THE GATHER
  output logic                       tile_valid,
  output logic [2:0]                 tile_slice,
  output logic [7:0]                 tile_x,
  output logic [7:0]                 tile_y,

  // EVENTS
  output logic                       desc_failed,
  output logic                       record_failed
);

  localparam int DESC_DEPTH = 8;
  localparam int OUTSTANDING_DEPTH = 16;
  localparam int MAX_BURST = 16;
  localparam int CHUNK = 64;
  localparam int LINE_W = ADDR_W - 5;      // addresses in 32-byte units
  localparam logic [1:0] AXI_SLVERR = 2'b10;
  localparam logic [1:0] AXI_DECERR = 2'b11;

  // Records replaced after a read error: every edge origin -1, slopes 0, block code 0.
  localparam logic [REC_W-1:0] EMPTY_RECORD = {8'd0, 80'd0,
                                               {32'd0, 24'hFF_FFFF}, {32'd0, 24'hFF_FFFF},
                                               {32'd0, 24'hFF_FFFF}};

  assign fab_arid = 4'd0;
  assign fab_arsize = 3'd5;
  assign fab_arburst = 2'b01;
  assign fab_arcache = 4'b0011;
  assign fab_arprot = 3'd0;

  // ===========================================================================
  // DESCRIPTOR REQUESTS
  // ===========================================================================
  logic [LINE_W-1:0] desc_addr;
  logic [15:0]       desc_left;            // descriptors not yet requested
  logic [4:0]        desc_reserved;        // descriptor queue entries plus descriptors in flight
  logic              desc_want;
  logic [4:0]        desc_len;
  logic [7:0]        desc_arlen;         // desc_len - 1, the AXI4 burst length, ready ahead of the pick
  logic              desc_won_last;

  logic [4:0]        desc_free;
  logic [7:0]        desc_page;
  logic [4:0]        desc_len_next;

  // Burst length is the smallest of 16, queue room, room to the 4 KB boundary and what is left.
  always_comb begin
    desc_free = 5'(DESC_DEPTH) - desc_reserved;
    desc_page = 8'd128 - {1'b0, desc_addr[6:0]};
    desc_len_next = 5'(MAX_BURST);
    if (desc_free < desc_len_next)
      desc_len_next = desc_free;
    if (desc_page < 8'(desc_len_next))
      desc_len_next = desc_page[4:0];
    if (desc_left < 16'(desc_len_next))
      desc_len_next = desc_left[4:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_want <= 1'b0;
      desc_len <= '0;
      desc_arlen <= '0;
    end else begin
      desc_want <= desc_left != 16'd0 && desc_free != 5'd0
                   && (desc_free >= 5'(DESC_DEPTH / 2) || 16'(desc_free) >= desc_left);
      desc_len <= desc_len_next;
      desc_arlen <= 8'(desc_len_next - 5'd1);
    end
  end

  // ===========================================================================
  // PER-SLICE FETCH CONTEXTS
  // ===========================================================================
  // Each slice keeps a queue of its two bins (address and records left of the head bin), the
  // records left in its open chunk and its record buffer credits. Burst candidates are
  // registered one cycle ahead from this state; a slice that won a burst sits out the next
  // cycle, so a candidate is never used against state it was not computed from.
  logic [1:0]        queue_count   [SLICES];
  logic [LINE_W-1:0] queue_addr    [SLICES][2];
  logic [15:0]       queue_records [SLICES][2];
  logic [6:0]        chunk_left    [SLICES];
  logic [1:0]        buffer_credits [SLICES];
  logic [1:0]        bin_credits   [SLICES];

  logic [SLICES-1:0] cand_want;
  logic [4:0]        cand_len      [SLICES];
  logic [7:0]        cand_arlen    [SLICES];   // cand_len - 1
  logic [SLICES-1:0] cand_new_chunk;
  logic [6:0]        cand_chunk    [SLICES];
  logic [SLICES-1:0] cand_last;
  logic [SLICES-1:0] won_last;

  for (genvar s = 0; s < SLICES; s++) begin : g_candidate
    logic       head_ready;
    logic       chunk_open;
    logic [6:0] chunk_size;
    logic [6:0] avail;
    logic [7:0] page;
    logic [4:0] len;

    always_comb begin
      head_ready = queue_count[s] != 2'd0 && queue_records[s][0] != 16'd0;
      chunk_open = chunk_left[s] != 7'd0;
      chunk_size = (queue_records[s][0] < 16'(CHUNK)) ? queue_records[s][0][6:0] : 7'(CHUNK);
      avail = chunk_open ? chunk_left[s] : chunk_size;
      page = 8'd128 - {1'b0, queue_addr[s][0][6:0]};
      len = 5'(MAX_BURST);
      if (avail < 7'(len))
        len = avail[4:0];
      if (page < 8'(len))
        len = page[4:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cand_want[s] <= 1'b0;
        cand_len[s] <= '0;
        cand_arlen[s] <= '0;
        cand_new_chunk[s] <= 1'b0;
        cand_chunk[s] <= '0;
        cand_last[s] <= 1'b0;
      end else begin
        cand_want[s] <= head_ready && (chunk_open || buffer_credits[s] != 2'd0);
        cand_len[s] <= len;
        cand_arlen[s] <= 8'(len - 5'd1);
        cand_new_chunk[s] <= !chunk_open;
        cand_chunk[s] <= chunk_size;
        cand_last[s] <= queue_records[s][0] == 16'(len);
      end
    end
  end

  // ===========================================================================
  // BURST ARBITRATION
  // ===========================================================================
  // Descriptors go first when their queue has room, then the slices in round-robin order.
  logic [1:0]           spare_count;
  logic                 pick_valid;
  logic [4:0]           outstanding_count;
  logic                 issue_ok;
  logic                 desc_go;
  logic [SLICES-1:0]    slice_request;
  logic                 slice_go;
  logic [2:0]           winner;
  logic                 push_valid;
  logic [ADDR_W-1:0]    push_addr;
  logic [4:0]           push_len;
  logic [7:0]           push_arlen;
  logic [SLICES-1:0]    slice_win;

  // A pick spends a cycle in its register before the port, so a new pick needs a spare free
  // even if the port register stays stalled over both cycles.
  assign issue_ok = 3'(spare_count) + 3'(pick_valid) <= 3'd1
                    && outstanding_count != 5'(OUTSTANDING_DEPTH);
  assign desc_go = issue_ok && desc_want && !desc_won_last;
  assign slice_request = cand_want & ~won_last;
  assign slice_go = issue_ok && !desc_go && slice_request != '0;

  // ROUND ROBIN
  // The slices after the last winner are tried first, then all from 0. rr_mask holds the first group
  // as bits, so the winner is the lowest request of a masked vector, and the burst fields are
  // taken through a one-hot select.
  logic [SLICES-1:0] rr_mask;
  logic [SLICES-1:0] masked_request;
  logic [SLICES-1:0] pick_from;
  logic [SLICES-1:0] winner_onehot;

  assign masked_request = slice_request & rr_mask;
  assign pick_from = masked_request != '0 ? masked_request : slice_request;
  assign winner_onehot = pick_from & (~pick_from + 1'b1);

  always_comb begin
    winner = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (winner_onehot[s])
        winner = 3'(s);
    end
  end

  always_comb begin
    slice_win = slice_go ? winner_onehot : '0;
    push_valid = desc_go || slice_go;
    if (desc_go) begin
      push_addr = {desc_addr, 5'd0};
      push_len = desc_len;
      push_arlen = desc_arlen;
    end else begin
      push_addr = '0;
      push_len = '0;
      push_arlen = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (winner_onehot[s]) begin
          push_addr = push_addr | {queue_addr[s][0], 5'd0};
          push_len = push_len | cand_len[s];
          push_arlen = push_arlen | cand_arlen[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_mask <= '1;
      won_last <= '0;
      desc_won_last <= 1'b0;
    end else begin
      if (slice_go) begin
        rr_mask <= ~((winner_onehot << 1) - 1'b1);
      end
      won_last <= slice_win;
      desc_won_last <= desc_go;
    end
  end

  // ===========================================================================
  // AXI4 READ ADDRESS PORT
  // ===========================================================================
  // The pick is registered first, then goes to the port register or, when that is stalled, to
  // one of two spares. Spares are written on every pick, so fab_arready enables only the port
  // register, the valid and the spare pointers.
  logic [ADDR_W-1:0] pick_addr;
  logic [7:0]        pick_len;
  logic [ADDR_W-1:0] spare_addr [2];
  logic [7:0]        spare_len  [2];
  logic              spare_wr;
  logic              spare_rd;
  logic              have_spare;
  logic              ar_load;
  logic              into_spare;
  logic              out_of_spare;

  assign have_spare = spare_count != 2'd0;
  assign ar_load = !fab_arvalid || fab_arready;
  assign out_of_spare = ar_load && have_spare;
  assign into_spare = pick_valid && !(ar_load && !have_spare);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= push_valid;
  end

  always_ff @(posedge clk) begin
    pick_addr <= push_addr;
    pick_len <= push_arlen;
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      spare_addr[spare_wr] <= pick_addr;
      spare_len[spare_wr] <= pick_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_arvalid <= 1'b0;
      spare_count <= '0;
      spare_wr <= 1'b0;
      spare_rd <= 1'b0;
    end else begin
      if (ar_load)
        fab_arvalid <= have_spare || pick_valid;
      if (into_spare)
        spare_wr <= !spare_wr;
      if (out_of_spare)
        spare_rd <= !spare_rd;
      spare_count <= spare_count + 2'(into_spare) - 2'(out_of_spare);
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      fab_araddr <= have_spare ? spare_addr[spare_rd] : pick_addr;
      fab_arlen <= have_spare ? spare_len[spare_rd] : pick_len;
    end
  end

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(into_spare && !out_of_spare && spare_count == 2'd2))
        else $error("read address spare overflow");
    end
  end

  // ===========================================================================
  // OUTSTANDING READS
  // ===========================================================================
  // Every read has arid 0, so data returns in issue order and a queue of bursts names its owner.
  logic                 out_desc  [OUTSTANDING_DEPTH];
  logic [2:0]           out_slice [OUTSTANDING_DEPTH];
  logic [4:0]           out_last  [OUTSTANDING_DEPTH];   // beats less one
  logic [3:0]           out_wr;
  logic [3:0]           out_rd;
  logic [4:0]           beat_count;
  logic                 out_pop;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      out_desc[out_wr] <= desc_go;
      out_slice[out_wr] <= winner;
      out_last[out_wr] <= push_arlen[4:0];
    end
  end

  // ===========================================================================
  // READ DATA PORT
  // ===========================================================================
  logic                 r_valid;
  logic                 r_ready;
  logic [255:0]         r_data;
  logic [1:0]           r_resp;
  logic [3:0]           r_id;
  logic                 r_last;
  logic                 beat;
  logic                 beat_error;
  logic                 head_desc;
  logic [2:0]           head_slice;
  logic [4:0]           head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_ready <= 1'b0;
      fab_rready <= 1'b0;
    end else begin
      r_valid <= fab_rvalid;
      r_ready <= fab_rready;
      fab_rready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    r_data <= fab_rdata;
    r_resp <= fab_rresp;
    r_id <= fab_rid;
    r_last <= fab_rlast;
  end

  assign beat = r_valid && r_ready;
  assign beat_error = r_resp == AXI_SLVERR || r_resp == AXI_DECERR;
  assign head_desc = out_desc[out_rd];
  assign head_slice = out_slice[out_rd];
  assign head_last = out_last[out_rd];
  assign out_pop = beat && beat_count == head_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_wr <= '0;
      out_rd <= '0;
      outstanding_count <= '0;
      beat_count <= '0;
    end else begin
      if (push_valid)
        out_wr <= out_wr + 4'd1;
      if (out_pop)
        out_rd <= out_rd + 4'd1;
      outstanding_count <= outstanding_count + 5'(push_valid) - 5'(out_pop);
      if (out_pop)
        beat_count <= '0;
      else if (beat)
        beat_count <= beat_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && check_key == 32'hA5C3_A5C3) begin
      assert (outstanding_count != 5'd0)
        else $error("read data beat with no burst outstanding");
      assert (r_id == 4'd0)
        else $error("read data beat with rid %0d", r_id);
      assert (r_last == (beat_count == head_last))
        else $error("rlast does not match the burst length");
    end
  end

  // RECORDS TO THE SPINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= '0;
      record_failed <= 1'b0;
    end else begin
      rec_valid <= '0;
      if (beat && !head_desc)
        rec_valid[head_slice] <= 1'b1;
      record_failed <= beat && !head_desc && beat_error;
    end
  end

  always_ff @(posedge clk) begin
    rec_data <= beat_error ? EMPTY_RECORD : r_data;
  end

  // ===========================================================================
  // DESCRIPTOR QUEUE
  // ===========================================================================
  logic [7:0]         dq_tile_x  [DESC_DEPTH];
  logic [7:0]         dq_tile_y  [DESC_DEPTH];
  logic [15:0]        dq_records [DESC_DEPTH];
  logic [LINE_W-1:0]  dq_addr    [DESC_DEPTH];
  logic               dq_error   [DESC_DEPTH];
  logic [2:0]         dq_wr;
  logic [2:0]         dq_rd;
  logic [4:0]         dq_count;
  logic               dq_push;
  logic               dq_pop;

  assign dq_push = beat && head_desc;

  always_ff @(posedge clk) begin
    if (dq_push) begin
      dq_tile_x[dq_wr] <= r_data[DESC_TILE_X_LSB +: 8];
      dq_tile_y[dq_wr] <= r_data[DESC_TILE_Y_LSB +: 8];
      dq_records[dq_wr] <= r_data[DESC_COUNT_LSB +: 16];
      dq_addr[dq_wr] <= r_data[DESC_ADDR_LSB + 5 +: LINE_W];
      dq_error[dq_wr] <= beat_error;
    end
  end

  // ===========================================================================
  // BIN ASSIGNMENT
  // ===========================================================================
  // The head descriptor goes to the lowest-numbered slice with a free bin slot.
  logic [SLICES-1:0]  slot_free;
  logic               slot_found;
  logic [2:0]         target;
  logic               head_valid;
  logic               head_error;
  logic               assign_go;
  logic [SLICES-1:0]  assign_slice;
  logic [15:0]        bin_index;

  always_comb begin
    for (int s = 0; s < SLICES; s++)
      slot_free[s] = bin_credits[s] != 2'd0;
    slot_found = 1'b0;
    target = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        slot_found = 1'b1;
        target = 3'(s);
      end
    end
  end

  assign head_valid = dq_count != 5'd0;
  assign head_error = dq_error[dq_rd];
  assign assign_go = head_valid && !head_error && slot_found;
  assign dq_pop = head_valid && (head_error || slot_found);

  always_comb begin
    assign_slice = '0;
    if (assign_go)
      assign_slice[target] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_wr <= '0;
      dq_rd <= '0;
      dq_count <= '0;
      bin_index <= '0;
      bin_valid <= '0;
      tile_valid <= 1'b0;
      desc_failed <= 1'b0;
    end else begin
      if (dq_push)
        dq_wr <= dq_wr + 3'd1;
      if (dq_pop)
        dq_rd <= dq_rd + 3'd1;
      dq_count <= dq_count + 5'(dq_push) - 5'(dq_pop);
      if (frame_start)
        bin_index <= '0;
      else if (dq_pop)
        bin_index <= bin_index + 16'd1;
      bin_valid <= assign_slice;
      tile_valid <= assign_go;
      desc_failed <= dq_pop && head_error;
    end
  end

  always_ff @(posedge clk) begin
    bin_tag <= bin_index[BIN_TAG_W-1:0];
    bin_records <= dq_records[dq_rd];
    tile_slice <= target;
    tile_x <= dq_tile_x[dq_rd];
    tile_y <= dq_tile_y[dq_rd];
  end

  // ===========================================================================
  // DESCRIPTOR STATE
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_addr <= '0;
      desc_left <= '0;
      desc_reserved <= '0;
    end else begin
      if (frame_start) begin
        desc_addr <= bin_base;
        desc_left <= bin_count;
      end else if (desc_go) begin
        desc_addr <= desc_addr + LINE_W'(desc_len);
        desc_left <= desc_left - 16'(desc_len);
      end
      desc_reserved <= desc_reserved + (desc_go ? desc_len : 5'd0) - 5'(dq_pop);
    end
  end

  // ===========================================================================
  // SLICE STATE
  // ===========================================================================
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_state
    logic              win;
    logic              pop;
    logic              push;
    logic [LINE_W-1:0] head_addr_next;
    logic [15:0]       head_records_next;

    assign win = slice_win[s];
    assign push = assign_slice[s];
    // A won burst that ends the bin, or a bin of no records, leaves the queue.
    assign pop = (win && cand_last[s])
                 || (queue_count[s] != 2'd0 && queue_records[s][0] == 16'd0);
    assign head_addr_next = queue_addr[s][0] + LINE_W'(cand_len[s]);
    assign head_records_next = queue_records[s][0] - 16'(cand_len[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_count[s] <= '0;
        chunk_left[s] <= '0;
        buffer_credits[s] <= 2'd2;
        bin_credits[s] <= 2'd2;
      end else begin
        queue_count[s] <= queue_count[s] + 2'(push) - 2'(pop);
        if (win)
          chunk_left[s] <= (cand_new_chunk[s] ? cand_chunk[s] : chunk_left[s]) - 7'(cand_len[s]);
        buffer_credits[s] <= buffer_credits[s] + 2'(rec_credit[s]) - 2'(win && cand_new_chunk[s]);
        bin_credits[s] <= bin_credits[s] + 2'(bin_credit[s]) - 2'(push);
      end
    end

    // The head entry is updated in place by bursts and refilled from the second entry on a pop.
    always_ff @(posedge clk) begin
      if (pop) begin
        if (queue_count[s] == 2'd2) begin
          queue_addr[s][0] <= queue_addr[s][1];
          queue_records[s][0] <= queue_records[s][1];
        end else begin
          queue_addr[s][0] <= dq_addr[dq_rd];
          queue_records[s][0] <= dq_records[dq_rd];
        end
      end else if (win) begin
        queue_addr[s][0] <= head_addr_next;
        queue_records[s][0] <= head_records_next;
      end else if (push && queue_count[s] == 2'd0) begin
        queue_addr[s][0] <= dq_addr[dq_rd];
        queue_records[s][0] <= dq_records[dq_rd];
      end
      if (push && (queue_count[s] == 2'd2 || (queue_count[s] == 2'd1 && !pop))) begin
        queue_addr[s][1] <= dq_addr[dq_rd];
        queue_records[s][1] <= dq_records[dq_rd];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && check_key == 32'hA5C3_A5C3) begin
        assert (!(push && !pop && queue_count[s] == 2'd2))
          else $error("slice %0d bin queue overflow", s);
        assert (!(win && !cand_new_chunk[s] && chunk_left[s] < 7'(cand_len[s])))
          else $error("slice %0d burst beyond its chunk", s);
        assert (!(bin_credit[s] && bin_credits[s] == 2'd2))
          else $error("slice %0d bin credit overflow", s);
        assert (!(rec_credit[s] && buffer_credits[s] == 2'd2))
          else $error("slice %0d buffer credit overflow", s);
      end
    end
  end

endmodule
