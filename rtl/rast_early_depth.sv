// Early depth test on four depth banks, with forwarding between quads at one position.
module rast_early_depth
  import rast_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8            // entries of the queue that takes the survivors
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // QUADS IN
  input  logic                       in_valid,
  output logic                       in_take,
  input  logic                       in_end,
  input  logic [BIN_TAG_W-1:0]       in_tag,
  input  logic [REC_INDEX_W-1:0]     in_rec,
  input  logic [QUAD_POS_W-1:0]      in_pos,
  input  logic [3:0]                 in_mask,
  input  logic [127:0]               in_z,
  input  logic                       enable,

  // SURVIVORS OUT
  output logic                       out_valid,
  output logic                       out_end,
  output logic [BIN_TAG_W-1:0]       out_tag,
  output logic [REC_INDEX_W-1:0]     out_rec,
  output logic [QUAD_POS_W-1:0]      out_pos,
  output logic [3:0]                 out_mask,
  input  logic                       out_release,

  // FRAME STATE
  input  logic [2:0]                 depth_func,
  input  logic                       depth_write,

  // CLEAR AND WRITEBACK ACCESS
  input  logic                       mt_read,
  input  logic [BANK_ADDR_W-1:0]     mt_raddr,
  input  logic                       mt_write,
  input  logic [BANK_ADDR_W-1:0]     mt_waddr,
  input  logic [31:0]                mt_wdata,
  output logic [4*BANK_DATA_W-1:0]   bank_data,

  output logic                       busy
);

  localparam int CREDIT_W = $clog2(QUEUE_DEPTH + 1);

  // D0: BANK READ
  logic                   a_valid;
  logic                   a_quad;
  logic                   a_end;
  logic [BIN_TAG_W-1:0]   a_tag;
  logic [REC_INDEX_W-1:0] a_rec;
  logic [QUAD_POS_W-1:0]  a_pos;
  logic [3:0]             a_mask;
  logic [127:0]           a_z;
  logic [3:0]             read_enable;
  logic [BANK_ADDR_W-1:0] read_addr;

  // D1: BANK OUTPUT
  logic                   b_valid;
  logic                   b_quad;
  logic                   b_end;
  logic [BIN_TAG_W-1:0]   b_tag;
  logic [REC_INDEX_W-1:0] b_rec;
  logic [QUAD_POS_W-1:0]  b_pos;
  logic [3:0]             b_mask;
  logic [127:0]           b_z;
  logic [BANK_DATA_W-1:0] bank_rdata [BANKS];

  // D2: COMPARE
  logic                   c_valid;
  logic                   c_quad;
  logic                   c_end;
  logic [BIN_TAG_W-1:0]   c_tag;
  logic [REC_INDEX_W-1:0] c_rec;
  logic [QUAD_POS_W-1:0]  c_pos;
  logic [3:0]             c_mask;
  logic [127:0]           c_z;
  logic                   c_from_d3;       // newest depth is the quad now in D3
  logic                   c_from_forward;  // newest depth is in c_forward
  logic [127:0]           c_forward;
  logic [127:0]           c_old;
  logic [3:0]             c_survive;
  logic [3:0]             c_write;

  // D3: BANK WRITE
  logic                   d_valid;
  logic                   d_quad;
  logic                   d_end;
  logic [BIN_TAG_W-1:0]   d_tag;
  logic [REC_INDEX_W-1:0] d_rec;
  logic [QUAD_POS_W-1:0]  d_pos;
  logic [127:0]           d_z;             // also the bank write data
  logic [127:0]           d_old;
  logic [3:0]             d_write;
  logic [3:0]             d_survive;
  logic [127:0]           d_new;
  logic [3:0]             write_enable;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic [3:0]             write_mask;
  logic [BANK_DATA_W-1:0] upper_mask;
  logic [BANK_DATA_W-1:0] lower_mask;

  // ONE CYCLE AFTER D3
  logic                   f_quad;
  logic [QUAD_POS_W-1:0]  f_pos;
  logic [127:0]           f_new;

  logic [CREDIT_W-1:0]    credit;
  logic                   skip_read;
  logic                   drop;
  logic                   match_d3;
  logic                   match_after_d3;
  logic                   match_later;

  // ADMISSION
  // A quad enters D0 only with a free queue entry reserved for it, so the
  // pipeline from D0 to D3 never stalls and forwarding depends on distance only.
  assign in_take = in_valid & enable & (credit != '0);
  assign drop = d_quad & (d_survive == 4'b0000);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= CREDIT_W'(QUEUE_DEPTH);
    else
      credit <= credit - CREDIT_W'(in_take) + CREDIT_W'(out_release) + CREDIT_W'(drop);
  end

  // A quad at a position held in D1, D2 or D3 skips the read and is forwarded.
  assign skip_read = (a_quad && a_pos == in_pos)
                   | (b_quad && b_pos == in_pos)
                   | (c_quad && c_pos == in_pos);

  // D0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_quad <= 1'b0;
      read_enable <= 4'b0000;
    end else begin
      a_valid <= in_take;
      a_quad <= in_take & ~in_end;
      if (mt_read)
        read_enable <= 4'b1111;
      else if (in_take && !in_end && !skip_read)
        read_enable <= in_pos[0] ? 4'b1100 : 4'b0011;
      else
        read_enable <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    a_end <= in_end;
    a_tag <= in_tag;
    a_rec <= in_rec;
    a_pos <= in_pos;
    a_mask <= in_mask;
    a_z <= in_z;
    read_addr <= mt_read ? mt_raddr : {in_pos[7:4], in_pos[3:1]};
  end

  // DEPTH BANKS
  rast_rf_2p_128x64 u_depth_bank0 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[0]),
    .raddr (read_addr),
    .rdata (bank_rdata[0]),
    .write (write_enable[0]),
    .waddr (write_addr),
    .wdata (d_z[63:0]),
    .wmask (upper_mask)
  );

  rast_rf_2p_128x64 u_depth_bank1 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[1]),
    .raddr (read_addr),
    .rdata (bank_rdata[1]),
    .write (write_enable[1]),
    .waddr (write_addr),
    .wdata (d_z[127:64]),
    .wmask (lower_mask)
  );

  rast_rf_2p_128x64 u_depth_bank2 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[2]),
    .raddr (read_addr),
    .rdata (bank_rdata[2]),
    .write (write_enable[2]),
    .waddr (write_addr),
    .wdata (d_z[63:0]),
    .wmask (upper_mask)
  );

  rast_rf_2p_128x64 u_depth_bank3 (
    .clk   (clk),
    .rst_n (rst_n),
    .read  (read_enable[3]),
    .raddr (read_addr),
    .rdata (bank_rdata[3]),
    .write (write_enable[3]),
    .waddr (write_addr),
    .wdata (d_z[127:64]),
    .wmask (lower_mask)
  );

  assign upper_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};
  assign lower_mask = {{32{write_mask[3]}}, {32{write_mask[2]}}};

  // D1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_quad <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_quad <= a_quad;
    end
  end

  always_ff @(posedge clk) begin
    b_end <= a_end;
    b_tag <= a_tag;
    b_rec <= a_rec;
    b_pos <= a_pos;
    b_mask <= a_mask;
    b_z <= a_z;
  end

  // Bank output goes straight into flip-flops, read by D2 and by writeback.
  always_ff @(posedge clk) begin
    bank_data <= {bank_rdata[3], bank_rdata[2], bank_rdata[1], bank_rdata[0]};
  end

  // FORWARDING SELECT
  // Distances 2 and 3 are merged into c_forward here; distance 1 is the
  // quad entering D3 and is resolved in D2 from the D3 registers.
  assign match_d3 = b_quad && c_quad && c_pos == b_pos;
  assign match_after_d3 = b_quad && d_quad && d_pos == b_pos;
  assign match_later = b_quad && f_quad && f_pos == b_pos;

  always_comb begin
    for (int p = 0; p < 4; p++)
      d_new[32*p +: 32] = d_write[p] ? d_z[32*p +: 32] : d_old[32*p +: 32];
  end

  // D2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_quad <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_quad <= b_quad;
    end
  end

  always_ff @(posedge clk) begin
    c_end <= b_end;
    c_tag <= b_tag;
    c_rec <= b_rec;
    c_pos <= b_pos;
    c_mask <= b_mask;
    c_z <= b_z;
    c_from_d3 <= match_d3;
    c_from_forward <= match_after_d3 | match_later;
    c_forward <= match_after_d3 ? d_new : f_new;
  end

  // DEPTH TEST
  // The quad one ahead is compared by both of its candidate depths, and its
  // write mask picks the result late, so the D2-to-D2 loop is one compare,
  // two selects and the function.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [31:0] z;
      logic [31:0] banked;
      logic [31:0] other;
      logic [31:0] ahead_z;
      logic [31:0] ahead_old;
      logic        less_z;
      logic        equal_z;
      logic        less_old;
      logic        equal_old;
      logic        less_other;
      logic        equal_other;
      logic        less;
      logic        equal;
      logic        pass;

      z = c_z[32*p +: 32];
      banked = c_pos[0] ? bank_data[128 + 32*p +: 32] : bank_data[32*p +: 32];
      other = c_from_forward ? c_forward[32*p +: 32] : banked;
      ahead_z = d_z[32*p +: 32];
      ahead_old = d_old[32*p +: 32];

      less_z = z < ahead_z;
      equal_z = z == ahead_z;
      less_old = z < ahead_old;
      equal_old = z == ahead_old;
      less_other = z < other;
      equal_other = z == other;

      if (c_from_d3) begin
        less = d_write[p] ? less_z : less_old;
        equal = d_write[p] ? equal_z : equal_old;
        c_old[32*p +: 32] = d_write[p] ? ahead_z : ahead_old;
      end else begin
        less = less_other;
        equal = equal_other;
        c_old[32*p +: 32] = other;
      end

      pass = (depth_func[0] & less) | (depth_func[1] & equal) | (depth_func[2] & ~less & ~equal);
      c_survive[p] = pass & c_mask[p];
      c_write[p] = pass & c_mask[p] & depth_write;
    end
  end

  // D3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_quad <= 1'b0;
      write_enable <= 4'b0000;
    end else begin
      d_valid <= c_valid;
      d_quad <= c_quad;
      if (mt_write)
        write_enable <= 4'b1111;
      else if (c_quad && depth_write)
        write_enable <= c_pos[0] ? 4'b1100 : 4'b0011;
      else
        write_enable <= 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    d_end <= c_end;
    d_tag <= c_tag;
    d_rec <= c_rec;
    d_pos <= c_pos;
    d_old <= c_old;
    d_write <= c_write;
    d_survive <= c_survive;
    d_z <= mt_write ? {4{mt_wdata}} : c_z;
    write_addr <= mt_write ? mt_waddr : {c_pos[7:4], c_pos[3:1]};
    write_mask <= mt_write ? 4'b1111 : c_write;
  end

  // AFTER D3
  always_ff @(posedge clk) begin
    if (!rst_n)
      f_quad <= 1'b0;
    else
      f_quad <= d_quad;
  end

  always_ff @(posedge clk) begin
    f_pos <= d_pos;
    f_new <= d_new;
  end

  // SURVIVORS
  assign out_valid = d_valid & (d_end | (d_survive != 4'b0000));
  assign out_end = d_end;
  assign out_tag = d_tag;
  assign out_rec = d_rec;
  assign out_pos = d_pos;
  assign out_mask = d_survive;

  assign busy = a_valid | b_valid | c_valid | d_valid;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (credit <= CREDIT_W'(QUEUE_DEPTH))
        else $error("early depth credit above queue depth");
      assert (!(in_take && mt_read))
        else $error("quad admitted during a bank maintenance read");
    end
  end

endmodule
