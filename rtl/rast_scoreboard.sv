// Pending positions of a tile: quads wait for the blend of an earlier quad at their position.
module rast_scoreboard
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // SURVIVORS IN
  input  logic                   in_valid,
  output logic                   in_take,
  input  logic                   in_end,
  input  logic [BIN_TAG_W-1:0]   in_tag,
  input  logic [REC_INDEX_W-1:0] in_rec,
  input  logic [QUAD_POS_W-1:0]  in_pos,
  input  logic [3:0]             in_mask,

  // QUADS TO THE SHADER LINK
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [SH_Q_W-1:0]      out_data,

  // SURVIVING MASK OF A RETURN, TWO CYCLES AFTER ITS POSITION
  input  logic [QUAD_POS_W-1:0]  lookup_pos,
  output logic [3:0]             lookup_mask,

  // BLEND WRITE
  input  logic                   clear_valid,
  input  logic [QUAD_POS_W-1:0]  clear_pos,

  output logic                   end_seen,
  output logic                   empty,
  output logic                   busy
);

  localparam int POSITIONS = 256;

  logic [POSITIONS-1:0]   pending;
  logic [4*POSITIONS-1:0] surviving;
  logic [8:0]             pending_count;

  // LOOKUP STAGE
  logic                   l_valid;
  logic                   l_end;
  logic [BIN_TAG_W-1:0]   l_tag;
  logic [REC_INDEX_W-1:0] l_rec;
  logic [QUAD_POS_W-1:0]  l_pos;
  logic [3:0]             l_mask;
  logic [15:0]            l_row;

  // ISSUE STAGE
  logic                   m_valid;
  logic                   m_end;
  logic [BIN_TAG_W-1:0]   m_tag;
  logic [REC_INDEX_W-1:0] m_rec;
  logic [QUAD_POS_W-1:0]  m_pos;
  logic [3:0]             m_mask;
  logic [15:0]            m_row;           // pending bits of the quad's row, one cycle old at most
  logic [15:0]            m_column;        // one-hot quad x
  logic [15:0]            m_row_now;

  logic                   waiting;
  logic                   issue;
  logic                   m_advance;
  logic                   l_advance;
  logic [15:0]            clear_column;
  logic [15:0]            set_column;
  logic [15:0]            row_from_l;
  logic [15:0]            row_from_m;
  logic [15:0]            in_column;

  logic [63:0]            lookup_row;
  logic [3:0]             lookup_x;

  // ISSUE DECISION
  assign waiting = (m_row & m_column) != 16'h0000;
  assign issue = m_valid & ~m_end & ~waiting & out_ready;
  assign m_advance = ~m_valid | m_end | issue;
  assign l_advance = ~l_valid | m_advance;
  assign in_take = in_valid & l_advance;

  assign out_valid = issue;
  assign out_data = {m_tag, m_rec, m_pos, m_mask};

  // ROW LOOKUP
  // The 256-way lookup is split: the row is selected in the lookup stage and
  // the bit in the issue stage. Sets and clears of this cycle are merged in.
  assign l_row = pending[16*l_pos[7:4] +: 16];
  assign m_row_now = pending[16*m_pos[7:4] +: 16];
  assign clear_column = clear_valid ? 16'(1) << clear_pos[3:0] : 16'h0000;
  assign set_column = issue ? m_column : 16'h0000;

  always_comb begin
    row_from_l = l_row;
    if (clear_pos[7:4] == l_pos[7:4])
      row_from_l = row_from_l & ~clear_column;
    if (m_pos[7:4] == l_pos[7:4])
      row_from_l = row_from_l | set_column;
    row_from_m = m_row_now;
    if (clear_pos[7:4] == m_pos[7:4])
      row_from_m = row_from_m & ~clear_column;
  end

  assign in_column = 16'(1) << l_pos[3:0];

  // LOOKUP STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      l_valid <= 1'b0;
    else if (l_advance)
      l_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (l_advance) begin
      l_end <= in_end;
      l_tag <= in_tag;
      l_rec <= in_rec;
      l_pos <= in_pos;
      l_mask <= in_mask;
    end
  end

  // ISSUE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else if (m_advance)
      m_valid <= l_valid;
  end

  always_ff @(posedge clk) begin
    if (m_advance) begin
      m_end <= l_end;
      m_tag <= l_tag;
      m_rec <= l_rec;
      m_pos <= l_pos;
      m_mask <= l_mask;
      m_column <= in_column;
      m_row <= row_from_l;
    end else begin
      m_row <= row_from_m;
    end
  end

  // PENDING BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          if (issue && m_pos[7:4] == y[3:0] && m_column[x])
            pending[16*y + x] <= 1'b1;
          else if (clear_valid && clear_pos == {y[3:0], x[3:0]})
            pending[16*y + x] <= 1'b0;
        end
      end
    end
  end

  // Decoded per position rather than a part-select at 4*m_pos. The netlist written from
  // synthesis turns that write into a shift by a negative offset, which the simulator misreads.
  always_ff @(posedge clk) begin
    for (int p = 0; p < POSITIONS; p++) begin
      if (issue && m_pos == p[QUAD_POS_W-1:0])
        surviving[4*p +: 4] <= m_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_count <= '0;
    else if (issue && !clear_valid)
      pending_count <= pending_count + 1'b1;
    else if (clear_valid && !issue)
      pending_count <= pending_count - 1'b1;
  end

  // MASK LOOKUP FOR BLEND
  always_ff @(posedge clk) begin
    lookup_row <= surviving[64*lookup_pos[7:4] +: 64];
    lookup_x <= lookup_pos[3:0];
    lookup_mask <= lookup_row[4*lookup_x +: 4];
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      end_seen <= 1'b0;
    else
      end_seen <= m_valid & m_end;
  end

  assign empty = pending_count == '0;
  assign busy = l_valid | m_valid | ~empty;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(clear_valid && !pending[clear_pos]))
        else $error("blend write at position %0d that is not pending", clear_pos);
      assert (!(issue && clear_valid && clear_pos == m_pos))
        else $error("issue and clear of position %0d on one edge", m_pos);
    end
  end

endmodule
