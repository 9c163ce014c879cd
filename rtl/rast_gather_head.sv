// Writeback gather head: merges the two row streams into AXI4 write bursts and counts responses.
module rast_gather_head
  import rast_pkg::*;
#(
  parameter int ENTRIES = 6,
  parameter int HEAD_STAGE_DEPTH = 6,
  parameter int STAGE_DEPTH = 2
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

  // TILES FROM THE FEEDER
  input  logic                 tile_valid,
  input  logic [2:0]           tile_slice,
  input  logic [7:0]           tile_x,
  input  logic [7:0]           tile_y,

  // ROW CHAINS
  input  logic [SLICES-1:0]    wb_req,
  output logic [1:0]           credit_valid,
  output logic [1:0]           credit_column [2],
  input  logic [1:0]           word_valid,
  input  logic [WB_W-1:0]      word_data [2],
  input  logic [1:0]           word_last,
  input  logic [1:0]           word_depth,
  output logic [1:0]           hop_credit [2],

  // AXI4 WRITE ADDRESS
  output logic                 fab_awvalid,
  input  logic                 fab_awready,
  output logic [3:0]           fab_awid,
  output logic [ADDR_W-1:0]    fab_awaddr,
  output logic [7:0]           fab_awlen,
  output logic [2:0]           fab_awsize,
  output logic [1:0]           fab_awburst,
  output logic [3:0]           fab_awcache,
  output logic [2:0]           fab_awprot,

  // AXI4 WRITE DATA
  output logic                 fab_wvalid,
  input  logic                 fab_wready,
  output logic [511:0]         fab_wdata,
  output logic [63:0]          fab_wstrb,
  output logic                 fab_wlast,

  // AXI4 WRITE RESPONSE
  input  logic                 fab_bvalid,
  output logic                 fab_bready,
  input  logic [3:0]           fab_bid,
  input  logic [1:0]           fab_bresp,

  // EVENTS
  output logic [1:0]           tiles_finished,
  output logic                 write_error
);

  localparam int ORDER_DEPTH = 4;
  localparam int RESPONSE_DEPTH = 32;

  assign fab_awid = 4'd0;
  assign fab_awlen = 8'd1;
  assign fab_awsize = 3'd6;
  assign fab_awburst = 2'b01;
  assign fab_awcache = 4'b0011;
  assign fab_awprot = 3'd0;

  // ROWS
  logic [1:0]        aw_want;
  logic [ADDR_W-1:0] row_aw_addr [2];
  logic [1:0]        aw_tile_last;
  logic [1:0]        aw_take;
  logic [1:0]        w_want;
  logic [511:0]      row_w_data [2];
  logic [63:0]       row_w_strb [2];
  logic [1:0]        row_w_last;
  logic [1:0]        w_take;
  logic [1:0]        row_tile_done;

  for (genvar r = 0; r < 2; r++) begin : g_row
    rast_wb_row #(
      .ENTRIES          (ENTRIES),
      .HEAD_STAGE_DEPTH (HEAD_STAGE_DEPTH),
      .STAGE_DEPTH      (STAGE_DEPTH)
    ) u_row (
      .clk            (clk),
      .rst_n          (rst_n),
      .color_base     (color_base),
      .color_pitch    (color_pitch),
      .depth_base     (depth_base),
      .depth_pitch    (depth_pitch),
      .surface_width  (surface_width),
      .surface_height (surface_height),
      .depth_store    (depth_store),
      .tile_valid     (tile_valid && tile_slice[2] == 1'(r)),
      .tile_column    (tile_slice[1:0]),
      .tile_x         (tile_x),
      .tile_y         (tile_y),
      .wb_req         (wb_req[r*SLICE_COLUMNS +: SLICE_COLUMNS]),
      .credit_valid   (credit_valid[r]),
      .credit_column  (credit_column[r]),
      .word_valid     (word_valid[r]),
      .word_data      (word_data[r]),
      .word_last      (word_last[r]),
      .word_depth     (word_depth[r]),
      .hop_credit     (hop_credit[r]),
      .aw_want        (aw_want[r]),
      .aw_addr        (row_aw_addr[r]),
      .aw_tile_last   (aw_tile_last[r]),
      .aw_take        (aw_take[r]),
      .w_want         (w_want[r]),
      .w_data         (row_w_data[r]),
      .w_strb         (row_w_strb[r]),
      .w_last         (row_w_last[r]),
      .w_take         (w_take[r]),
      .tile_done      (row_tile_done[r])
    );
  end

  // ===========================================================================
  // BURST ORDER
  // ===========================================================================
  // AXI4 write data follows the address order, so the rows' bursts are queued by row as their
  // addresses are issued, and the data beats are taken in that order.
  logic             order_row [ORDER_DEPTH];
  logic [1:0]       order_wr;
  logic [1:0]       order_rd;
  logic [2:0]       order_count;
  logic             response_last [RESPONSE_DEPTH];
  logic [4:0]       response_wr;
  logic [4:0]       response_rd;
  logic [5:0]       response_count;
  logic [2:0]       address_credit;      // addresses on the port and not yet followed by data
  logic             aw_skid_valid;
  logic [ADDR_W-1:0] aw_skid_addr;
  logic             w_skid_valid;
  logic [511:0]     w_skid_data;
  logic [63:0]      w_skid_strb;
  logic             w_skid_last;
  logic             last_aw_row;
  logic             aw_room;
  logic             aw_push;
  logic             aw_row;
  logic             head_row;
  logic             w_push;
  logic             response;
  logic             aw_placed;
  logic             aw_load;

  assign aw_room = !aw_skid_valid && order_count != 3'(ORDER_DEPTH)
                   && response_count != 6'(RESPONSE_DEPTH);

  always_comb begin
    if (aw_want[0] && aw_want[1])
      aw_row = !last_aw_row;
    else
      aw_row = aw_want[1];
  end

  assign aw_push = aw_room && aw_want != 2'b00;

  always_comb begin
    aw_take = '0;
    if (aw_push)
      aw_take[aw_row] = 1'b1;
  end

  // ROW OUTPUT STAGES
  // Each row's next beat waits in a register stage of its own between the row's beat buffer and
  // the port, so the buffer's read multiplexer and the port's row and skid multiplexers each
  // take a cycle of their own over the head's channels. A stage loads whenever it is empty or
  // its beat leaves, so its enable does not wait for the row's beat, and the row counts its beat
  // as taken when the stage takes it.
  logic [1:0]   q_valid;
  logic [511:0] q_data [2];
  logic [63:0]  q_strb [2];
  logic [1:0]   q_last;
  logic [1:0]   q_take;
  logic [1:0]   q_load;

  for (genvar r = 0; r < 2; r++) begin : g_stage
    assign q_load[r] = !q_valid[r] || q_take[r];
    assign w_take[r] = w_want[r] && q_load[r];

    always_ff @(posedge clk) begin
      if (!rst_n)
        q_valid[r] <= 1'b0;
      else if (q_load[r])
        q_valid[r] <= w_want[r];
    end

    always_ff @(posedge clk) begin
      if (q_load[r]) begin
        q_data[r] <= row_w_data[r];
        q_strb[r] <= row_w_strb[r];
        q_last[r] <= row_w_last[r];
      end
    end
  end

  // The head row selects the 1,154 port and skid multiplexers, so it comes straight from a
  // register that always holds order_row[order_rd]: the entry that the read pointer moves to,
  // or the row being queued into that entry in the same cycle.
  logic [1:0] order_rd_next;
  logic       order_pop;

  assign order_pop = w_push && q_last[head_row];
  assign order_rd_next = order_rd + 2'(order_pop);

  // Both outcomes are formed ahead of the pop, which comes late from the stages' valids.
  logic head_if_stay;
  logic head_if_pop;

  assign head_if_stay = (aw_push && order_wr == order_rd) ? aw_row : order_row[order_rd];
  assign head_if_pop = (aw_push && order_wr == order_rd + 2'd1) ? aw_row : order_row[order_rd + 2'd1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_row <= 1'b0;
    else
      head_row <= order_pop ? head_if_pop : head_if_stay;
  end
  assign w_push = order_count != 3'd0 && q_valid[head_row] && !w_skid_valid
                  && (q_last[head_row] || address_credit != 3'd0);

  always_comb begin
    q_take = '0;
    if (w_push)
      q_take[head_row] = 1'b1;
  end

  // A burst's first beat waits until its address is on the port, not until the address is taken,
  // since the slave may wait for write data before it raises fab_awready. Registered, so
  // fab_awready reaches only the address port; a beat may wait one cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_placed <= 1'b0;
    else
      aw_placed <= aw_load && (aw_skid_valid || aw_push);
  end

  always_ff @(posedge clk) begin
    if (aw_push) begin
      order_row[order_wr] <= aw_row;
      response_last[response_wr] <= aw_tile_last[aw_row];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wr <= '0;
      order_rd <= '0;
      order_count <= '0;
      response_wr <= '0;
      response_rd <= '0;
      response_count <= '0;
      address_credit <= '0;
      last_aw_row <= 1'b0;
    end else begin
      if (aw_push) begin
        order_wr <= order_wr + 2'd1;
        response_wr <= response_wr + 5'd1;
        last_aw_row <= aw_row;
      end
      order_rd <= order_rd_next;
      order_count <= order_count + 3'(aw_push) - 3'(order_pop);
      if (response)
        response_rd <= response_rd + 5'd1;
      response_count <= response_count + 6'(aw_push) - 6'(response);
      address_credit <= address_credit + 3'(aw_placed) - 3'(w_push && !q_last[head_row]);
    end
  end

  // ===========================================================================
  // AXI4 WRITE ADDRESS PORT
  // ===========================================================================
  assign aw_load = !fab_awvalid || fab_awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_load)
        fab_awvalid <= aw_skid_valid || aw_push;
      if (aw_load)
        aw_skid_valid <= 1'b0;
      else if (aw_push)
        aw_skid_valid <= 1'b1;
    end
  end

  // The skid is written on every push, so only the port register and the valids wait for
  // fab_awready; the skid's copy counts only when the port register could not take the push.
  always_ff @(posedge clk) begin
    if (aw_load)
      fab_awaddr <= aw_skid_valid ? aw_skid_addr : row_aw_addr[aw_row];
    if (aw_push)
      aw_skid_addr <= row_aw_addr[aw_row];
  end

  // ===========================================================================
  // AXI4 WRITE DATA PORT
  // ===========================================================================
  // fab_wready enables the 577 port registers and the two valids; nothing else depends on it.
  // The skid is written on every push and is marked valid only when the port register was full.
  logic w_load;

  assign w_load = !fab_wvalid || fab_wready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_load)
        fab_wvalid <= w_skid_valid || w_push;
      if (w_load)
        w_skid_valid <= 1'b0;
      else if (w_push)
        w_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      fab_wdata <= w_skid_valid ? w_skid_data : q_data[head_row];
      fab_wstrb <= w_skid_valid ? w_skid_strb : q_strb[head_row];
      fab_wlast <= w_skid_valid ? w_skid_last : w_push && q_last[head_row];
    end
  end

  // The skid loads in every cycle in which it is empty, so its enable is its own valid and its
  // registers share the head's clock tree; it holds a beat only once w_skid_valid is set.
  always_ff @(posedge clk) begin
    if (!w_skid_valid) begin
      w_skid_data <= q_data[head_row];
      w_skid_strb <= q_strb[head_row];
      w_skid_last <= q_last[head_row];
    end
  end

  // ===========================================================================
  // AXI4 WRITE RESPONSE PORT
  // ===========================================================================
  logic       b_valid;
  logic       b_ready;
  logic [1:0] b_resp;
  logic [3:0] b_id;
  logic       tile_by_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_ready <= 1'b0;
      fab_bready <= 1'b0;
    end else begin
      b_valid <= fab_bvalid;
      b_ready <= fab_bready;
      fab_bready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    b_resp <= fab_bresp;
    b_id <= fab_bid;
  end

  assign response = b_valid && b_ready;
  assign tile_by_response = response && response_last[response_rd];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_finished <= '0;
      write_error <= 1'b0;
    end else begin
      tiles_finished <= 2'(tile_by_response) + 2'(row_tile_done[0]) + 2'(row_tile_done[1]);
      write_error <= response && b_resp != 2'b00;
    end
  end

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3 && order_count != 3'd0) begin
      assert (head_row == order_row[order_rd])
        else $error("registered head row differs from the order queue");
    end
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert ((q_take & ~q_valid) == 2'b00)
        else $error("beat taken from an empty row output stage");
      assert (!(w_skid_valid && w_push))
        else $error("beat pushed while the write skid is full");
    end
    if (rst_n && response && check_key == 32'hA5C3_A5C3) begin
      assert (response_count != 6'd0)
        else $error("write response with no burst outstanding");
      assert (b_id == 4'd0)
        else $error("write response with bid %0d", b_id);
    end
  end

endmodule
