// Double-buffered record store with its port registers and read stages.
module rast_record_store
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   rec_valid,
  input  logic [REC_W-1:0]       rec_data,
  output logic                   rec_credit,

  // WRITE POSITION
  output logic                   wr_record,
  input  logic                   wr_buf,
  input  logic [5:0]             wr_addr,

  // READ REQUESTS
  input  logic                   rd_valid,
  input  logic                   rd_none,
  input  logic                   rd_buf,
  input  logic [5:0]             rd_addr,
  input  logic [BIN_TAG_W-1:0]   rd_tag,
  input  logic [REC_INDEX_W-1:0] rd_index,
  input  logic                   rd_last,
  input  logic                   rd_chunk_end,
  output logic                   rd_issue,
  output logic                   release_valid,
  output logic                   release_buf,

  // RECORD OUT
  output logic                   raw_valid,
  input  logic                   raw_take,
  input  logic                   raw_room,        // a set-up stage is free
  output logic [REC_W-1:0]       raw_record,
  output logic                   raw_none,
  output logic [BIN_TAG_W-1:0]   raw_tag,
  output logic [REC_INDEX_W-1:0] raw_index,
  output logic                   raw_last,

  output logic                   busy
);

  // PORT REGISTERS
  logic             rec_valid_q;
  logic [REC_W-1:0] rec_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_valid_q <= 1'b0;
    else
      rec_valid_q <= rec_valid;
  end

  always_ff @(posedge clk) begin
    rec_data_q <= rec_data;
  end

  assign wr_record = rec_valid_q;

  // READ ISSUE
  // The raw registers load every cycle from the macro outputs, so a read lands there two cycles
  // after issue and overwrites whatever waits there. A read is issued only when the record ahead
  // of it leaves in time, because it is taken now or because set-up has a free stage that drains
  // into the first stage by then.
  logic r0_valid;
  logic r1_valid;
  logic raw_clear;
  logic [1:0] write_fire;
  logic [1:0] read_fire;

  assign raw_clear = ~r1_valid & (~raw_valid | raw_take);
  assign rd_issue  = rd_valid & ~r0_valid & (raw_clear | (~(r1_valid & raw_valid) & raw_room));

  assign write_fire[0] = rec_valid_q & ~wr_buf;
  assign write_fire[1] = rec_valid_q & wr_buf;
  assign read_fire[0]  = rd_issue & ~rd_none & ~rd_buf;
  assign read_fire[1]  = rd_issue & ~rd_none & rd_buf;

  // MACRO INPUT REGISTERS
  logic [1:0]       ram_enable;
  logic [1:0]       ram_write;
  logic [5:0]       ram_addr [2];
  logic [REC_W-1:0] ram_wdata;
  logic [REC_W-1:0] ram_rdata [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
    end else begin
      ram_enable <= write_fire | read_fire;
      ram_write  <= write_fire;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++)
      ram_addr[b] <= write_fire[b] ? wr_addr : rd_addr;
    ram_wdata <= rec_data_q;
  end

  rast_sram_1rw_64x256 u_rec_buf0 (
    .clk    (clk),
    .enable (ram_enable[0]),
    .write  (ram_write[0]),
    .addr   (ram_addr[0]),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata[0])
  );

  rast_sram_1rw_64x256 u_rec_buf1 (
    .clk    (clk),
    .enable (ram_enable[1]),
    .write  (ram_write[1]),
    .addr   (ram_addr[1]),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata[1])
  );

  // READ STAGES
  logic                   r0_none;
  logic                   r0_buf;
  logic [BIN_TAG_W-1:0]   r0_tag;
  logic [REC_INDEX_W-1:0] r0_index;
  logic                   r0_last;
  logic                   r0_chunk_end;
  logic                   r1_none;
  logic                   r1_buf;
  logic [BIN_TAG_W-1:0]   r1_tag;
  logic [REC_INDEX_W-1:0] r1_index;
  logic                   r1_last;
  logic                   r1_chunk_end;
  logic                   raw_buf;
  logic                   raw_chunk_end;
  logic [REC_W-1:0]       raw_data [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid  <= 1'b0;
      r1_valid  <= 1'b0;
      raw_valid <= 1'b0;
    end else begin
      r0_valid  <= rd_issue;
      r1_valid  <= r0_valid;
      raw_valid <= r1_valid | (raw_valid & ~raw_take);
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      r0_none      <= rd_none;
      r0_buf       <= rd_buf;
      r0_tag       <= rd_tag;
      r0_index     <= rd_index;
      r0_last      <= rd_last;
      r0_chunk_end <= rd_chunk_end;
    end
    r1_none      <= r0_none;
    r1_buf       <= r0_buf;
    r1_tag       <= r0_tag;
    r1_index     <= r0_index;
    r1_last      <= r0_last;
    r1_chunk_end <= r0_chunk_end;
    if (r1_valid) begin
      raw_none      <= r1_none;
      raw_buf       <= r1_buf;
      raw_tag       <= r1_tag;
      raw_index     <= r1_index;
      raw_last      <= r1_last;
      raw_chunk_end <= r1_chunk_end;
    end
  end

  // Read data is registered straight from each macro, and the buffer is selected after the register.
  always_ff @(posedge clk) begin
    raw_data[0] <= ram_rdata[0];
    raw_data[1] <= ram_rdata[1];
  end

  assign raw_record = raw_buf ? raw_data[1] : raw_data[0];

  // BUFFER RELEASE
  // A buffer is released only once its last record has left the raw registers, so a refill
  // cannot disturb a record that is still waiting there.
  assign release_valid = raw_take & ~raw_none & raw_chunk_end;
  assign release_buf   = raw_buf;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rec_credit <= 1'b0;
    else
      rec_credit <= release_valid;
  end

  assign busy = r0_valid | r1_valid | raw_valid;

  // HAZARD CHECKS
  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(write_fire[0] && read_fire[0]) && !(write_fire[1] && read_fire[1]))
        else $error("record buffer written and read on one edge");
      assert (!(raw_take && !raw_valid))
        else $error("raw record taken while empty");
      assert (!(raw_valid && r1_valid && !raw_take))
        else $error("raw record overwritten before set-up took it");
    end
  end

endmodule
