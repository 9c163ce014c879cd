// Bin command slots and the chunk order of record writes and reads.
module rast_bin_queue
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   bin_valid,
  input  logic [BIN_TAG_W-1:0]   bin_tag,
  input  logic [REC_COUNT_W-1:0] bin_count,

  // WRITE SIDE
  input  logic                   wr_record,       // a record is written this cycle
  output logic                   wr_buf,
  output logic [5:0]             wr_addr,

  // READ SIDE
  output logic                   rd_valid,
  output logic                   rd_none,         // bin without records, token only
  output logic                   rd_buf,
  output logic [5:0]             rd_addr,
  output logic [BIN_TAG_W-1:0]   rd_tag,
  output logic [REC_INDEX_W-1:0] rd_index,
  output logic                   rd_last,         // last record of the bin
  output logic                   rd_chunk_end,    // last record of the buffer chunk
  input  logic                   rd_issue,
  input  logic                   release_valid,   // chunk fully consumed
  input  logic                   release_buf,

  output logic                   busy
);

  // PORT REGISTERS
  logic                   bin_valid_q;
  logic [BIN_TAG_W-1:0]   bin_tag_q;
  logic [REC_COUNT_W-1:0] bin_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bin_valid_q <= 1'b0;
    else
      bin_valid_q <= bin_valid;
  end

  always_ff @(posedge clk) begin
    bin_tag_q   <= bin_tag;
    bin_count_q <= bin_count;
  end

  // SLOTS
  logic [1:0]             slot_valid;
  logic [1:0]             slot_write_pending;   // records still to be written
  logic [1:0]             slot_empty;
  logic [BIN_TAG_W-1:0]   slot_tag [2];
  logic [REC_COUNT_W-1:0] slot_last [2];        // record count minus one
  logic                   fill_ptr;
  logic                   write_ptr;
  logic                   read_ptr;
  logic [1:0]             closed;               // buffer holds a complete chunk

  always_ff @(posedge clk) begin
    if (bin_valid_q) begin
      slot_tag[fill_ptr]   <= bin_tag_q;
      slot_last[fill_ptr]  <= bin_count_q - 1'b1;
      slot_empty[fill_ptr] <= (bin_count_q == '0);
    end
  end

  // WRITE SEQUENCE
  logic [REC_INDEX_W-1:0] write_count;
  logic                   write_active;
  logic                   write_skip;
  logic                   write_last;
  logic                   write_chunk_end;
  logic                   write_done;

  assign write_active    = slot_valid[write_ptr] & slot_write_pending[write_ptr];
  assign write_skip      = write_active & slot_empty[write_ptr];
  assign write_last      = (write_count == slot_last[write_ptr]);
  assign write_chunk_end = wr_record & (write_last | (wr_addr == 6'd63));
  assign write_done      = write_skip | (wr_record & write_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      wr_addr     <= '0;
      wr_buf      <= 1'b0;
    end else if (wr_record) begin
      write_count <= write_last ? '0 : write_count + 1'b1;
      wr_addr     <= write_chunk_end ? 6'd0 : wr_addr + 1'b1;
      wr_buf      <= wr_buf ^ write_chunk_end;
    end
  end

  // READ SEQUENCE
  logic [REC_INDEX_W-1:0] read_count;
  logic                   read_done;

  assign rd_none      = slot_empty[read_ptr];
  assign rd_tag       = slot_tag[read_ptr];
  assign rd_index     = read_count;
  assign rd_last      = rd_none | (read_count == slot_last[read_ptr]);
  assign rd_chunk_end = ~rd_none & (rd_last | (rd_addr == 6'd63));

  assign rd_valid  = slot_valid[read_ptr] & (rd_none | closed[rd_buf]);
  assign read_done = rd_issue & rd_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      rd_addr    <= '0;
      rd_buf     <= 1'b0;
    end else if (rd_issue && !rd_none) begin
      read_count <= rd_last ? '0 : read_count + 1'b1;
      rd_addr    <= rd_chunk_end ? 6'd0 : rd_addr + 1'b1;
      rd_buf     <= rd_buf ^ rd_chunk_end;
    end
  end

  // SLOT AND BUFFER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid         <= '0;
      slot_write_pending <= '0;
      fill_ptr           <= 1'b0;
      write_ptr          <= 1'b0;
      read_ptr           <= 1'b0;
      closed             <= '0;
    end else begin
      if (bin_valid_q) begin
        slot_valid[fill_ptr]         <= 1'b1;
        slot_write_pending[fill_ptr] <= 1'b1;
        fill_ptr                     <= ~fill_ptr;
      end
      if (write_done) begin
        slot_write_pending[write_ptr] <= 1'b0;
        write_ptr                     <= ~write_ptr;
      end
      if (read_done) begin
        slot_valid[read_ptr] <= 1'b0;
        read_ptr             <= ~read_ptr;
      end
      if (write_chunk_end)
        closed[wr_buf] <= 1'b1;
      if (release_valid)
        closed[release_buf] <= 1'b0;
    end
  end

  assign busy = |slot_valid;

  // PROTOCOL CHECKS
  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(bin_valid_q && slot_valid[fill_ptr]))
        else $error("bin command with both slots in use");
      assert (!(wr_record && !(write_active && !slot_empty[write_ptr])))
        else $error("record without a bin that expects one");
      assert (!(wr_record && closed[wr_buf]))
        else $error("record written into a buffer that was not released");
      assert (!(write_chunk_end && release_valid && wr_buf == release_buf))
        else $error("buffer closed and released on one edge");
    end
  end

endmodule
