// Clear pass, and writeback passes that read the banks into a row buffer and send linear rows.
module rast_writeback
  import rast_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,

  // SEQUENCING
  input  logic                       clear_start,
  output logic                       clear_done,
  input  logic                       pass_start,
  input  logic                       pass_depth,
  output logic                       pass_done,

  // FRAME STATE
  input  logic                       depth_store,
  input  logic [31:0]                clear_color,
  input  logic [31:0]                clear_depth,

  // WRITEBACK STREAM
  output logic                       wb_req,
  input  logic                       wb_credit,
  output logic                       wb_valid,
  output logic [WB_W-1:0]            wb_data,
  output logic                       wb_last,
  output logic                       wb_depth,

  // COLOR BANK ACCESS
  output logic                       color_read,
  output logic [BANK_ADDR_W-1:0]     color_raddr,
  output logic                       color_write,
  output logic [BANK_ADDR_W-1:0]     color_waddr,
  output logic [31:0]                color_wdata,
  input  logic [4*BANK_DATA_W-1:0]   color_data,

  // DEPTH BANK ACCESS
  output logic                       depth_read,
  output logic [BANK_ADDR_W-1:0]     depth_raddr,
  output logic                       depth_write,
  output logic [BANK_ADDR_W-1:0]     depth_waddr,
  output logic [31:0]                depth_wdata,
  input  logic [4*BANK_DATA_W-1:0]   depth_data,

  output logic                       busy
);

  // CLEAR PASS
  logic                   clearing;
  logic [BANK_ADDR_W-1:0] clear_addr;

  // READ PASS
  logic                   passing;
  logic                   passing_depth;
  logic                   requested;       // wb_req sent for this pass
  logic [7:0]             read_pointer;    // next bank address to read, 128 when done
  logic [7:0]             emit_pointer;    // next word to send, 128 when done
  logic [7:0]             buffer_count;    // reads in the buffer
  logic                   issued_valid;    // read address in the bank's port register
  logic [BANK_ADDR_W-1:0] issued_index;
  logic                   sampled_valid;   // read data on the bank's output
  logic [3:0]             sampled_index;
  logic                   registered_valid;  // read data in the bank data register
  logic [3:0]             registered_index;

  // CREDITS
  logic                   credit_in;
  logic [7:0]             credits;

  // ROW BUFFER
  // Read r of quad row g holds pixels 4j to 4j+3 of tile rows 2g (upper chunk)
  // and 2g+1 (lower chunk), with j = r mod 8. Upper rows share one buffer.
  // Lower rows alternate between two, since a lower row waits behind its own
  // upper row while the next quad row is already being read.
  logic [127:0]           upper_buffer [8];
  logic [127:0]           lower_buffer [2][8];
  logic [255:0]           read_data;
  logic [127:0]           upper_chunk;
  logic [127:0]           lower_chunk;
  logic [7:0]             upper_clock;
  logic [15:0]            lower_clock;
  logic                   word_clock;

  logic                   emit;
  logic [6:0]             emit_word;
  logic [6:0]             last_read;
  logic                   word_ready;
  logic [127:0]           first_chunk;
  logic [127:0]           second_chunk;

  logic                   read_go;
  logic [3:0]             read_group;
  logic [1:0]             read_word;       // upper word of the previous quad row
  logic [7:0]             emit_needed;     // words sent before this read may overwrite its slots
  logic                   emitted_now;
  logic                   emitted_after;

  // EMISSION
  // Word w needs reads 8g+2k and 8g+2k+1, with g = w / 8 and k = w mod 4.
  assign emit_word = emit_pointer[6:0];
  assign last_read = {emit_word[6:3], emit_word[1:0], 1'b1};
  assign word_ready = buffer_count > {1'b0, last_read};
  assign emit = passing & ~emit_pointer[7] & word_ready & (credits != 8'd0);

  assign read_data = passing_depth ? depth_data : color_data;
  assign upper_chunk = {read_data[191:128], read_data[63:0]};
  assign lower_chunk = {read_data[255:192], read_data[127:64]};

  always_comb begin
    if (emit_word[2]) begin
      first_chunk = lower_buffer[emit_word[3]][{emit_word[1:0], 1'b0}];
      second_chunk = lower_buffer[emit_word[3]][{emit_word[1:0], 1'b1}];
    end else begin
      first_chunk = upper_buffer[{emit_word[1:0], 1'b0}];
      second_chunk = upper_buffer[{emit_word[1:0], 1'b1}];
    end
  end

  // READ ISSUE
  // Read (g, j) overwrites the slots of upper word j/2 of quad row g-1, so
  // that word must be sent by this edge. The lower slots it overwrites belong
  // to quad row g-2 and were sent earlier still. Counting the word sent on
  // this edge keeps the reads one cycle ahead of the upper row, which a
  // steady rate of one word per cycle needs.
  assign read_group = read_pointer[6:3];
  assign read_word = read_pointer[2:1];
  assign emit_needed = {1'b0, read_group - 4'd1, 1'b0, read_word} + 8'd1;
  assign emitted_now = emit_pointer >= emit_needed;
  assign emitted_after = emit_pointer + 8'd1 >= emit_needed;
  assign read_go = passing & ~read_pointer[7]
                 & ((read_group == 4'd0) | emitted_now | (emit & emitted_after));

  assign color_read = read_go & ~passing_depth;
  assign depth_read = read_go & passing_depth;
  assign color_raddr = read_pointer[6:0];
  assign depth_raddr = read_pointer[6:0];

  // WRITE BEHIND
  // The clear value is written one edge after the read of its word.
  assign color_write = clearing | (issued_valid & ~passing_depth);
  assign depth_write = clearing | (issued_valid & (passing_depth | ~depth_store));
  assign color_waddr = clearing ? clear_addr : issued_index;
  assign depth_waddr = clearing ? clear_addr : issued_index;
  assign color_wdata = clear_color;
  assign depth_wdata = clear_depth;

  // CLEAR PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= '0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= 1'b0;
      if (clear_start) begin
        clearing <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 1'b1;
        if (clear_addr == 7'd127) begin
          clearing <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  // READ PASS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passing <= 1'b0;
      passing_depth <= 1'b0;
      read_pointer <= '0;
      emit_pointer <= '0;
      buffer_count <= '0;
      issued_valid <= 1'b0;
      sampled_valid <= 1'b0;
      registered_valid <= 1'b0;
      pass_done <= 1'b0;
      requested <= 1'b0;
      wb_req <= 1'b0;
    end else begin
      wb_req <= 1'b0;
      pass_done <= 1'b0;
      issued_valid <= read_go;
      sampled_valid <= issued_valid;
      registered_valid <= sampled_valid;
      if (pass_start) begin
        passing <= 1'b1;
        passing_depth <= pass_depth;
        read_pointer <= '0;
        emit_pointer <= '0;
        buffer_count <= '0;
        requested <= 1'b0;
      end else begin
        // The request waits for the first quad row, so that once credits
        // flow every word is ready in time.
        if (passing && !requested && buffer_count >= 8'd8) begin
          wb_req <= 1'b1;
          requested <= 1'b1;
        end
        if (read_go)
          read_pointer <= read_pointer + 1'b1;
        if (emit)
          emit_pointer <= emit_pointer + 1'b1;
        if (registered_valid)
          buffer_count <= buffer_count + 1'b1;
        if (emit && emit_word == 7'd127) begin
          passing <= 1'b0;
          pass_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    issued_index <= read_pointer[6:0];
    sampled_index <= issued_index[3:0];
    registered_index <= sampled_index;
  end

  // BUFFER WRITE
  // Each 128-bit slot has its own clock gate in place of a load enable.
  for (genvar j = 0; j < 8; j++) begin : gen_upper
    rast_clock_gate u_gate (
      .clk     (clk),
      .enable  (registered_valid && registered_index[2:0] == j),
      .test_en (test_en),
      .gclk    (upper_clock[j])
    );

    logic [127:0] slot;

    always_ff @(posedge upper_clock[j])
      slot <= upper_chunk;

    assign upper_buffer[j] = slot;
  end

  for (genvar i = 0; i < 16; i++) begin : gen_lower
    rast_clock_gate u_gate (
      .clk     (clk),
      .enable  (registered_valid && registered_index == i),
      .test_en (test_en),
      .gclk    (lower_clock[i])
    );

    logic [127:0] slot;

    always_ff @(posedge lower_clock[i])
      slot <= lower_chunk;

    assign lower_buffer[i / 8][i % 8] = slot;
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= '0;
    end else begin
      credit_in <= wb_credit;
      credits <= credits + 8'(credit_in) - 8'(emit);
    end
  end

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_last <= 1'b0;
      wb_depth <= 1'b0;
    end else begin
      wb_valid <= emit;
      wb_last <= emit & (emit_word == 7'd127);
      wb_depth <= emit & passing_depth;
    end
  end

  rast_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (emit),
    .test_en (test_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock)
    wb_data <= {second_chunk, first_chunk};

  assign busy = clearing | passing;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(pass_start && (passing || clearing)))
        else $error("writeback pass started while a pass runs");
    end
  end

endmodule
