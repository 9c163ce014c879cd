// Writeback chain stage of one slice column in the outer channel: queues words and passes credits and requests.
module rast_wb_stage
  import rast_pkg::*;
#(
  parameter int COLUMN = 0,
  parameter int DEPTH = 2,                 // words queued here
  parameter int WEST_SLOTS = 2             // words queued by the next stage west, or the head
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // PASS CREDITS FROM THE WEST
  input  logic                     credit_in_valid,
  input  logic [1:0]               credit_in_column,
  output logic                     credit_out_valid,
  output logic [1:0]               credit_out_column,
  output logic                     slice_credit,

  // SLOT CREDITS OF THE HOP TO THE WEST, AND OF THE HOP FROM THE EAST
  input  logic [1:0]               hop_credit_in,
  output logic                     hop_credit_out,

  // WRITEBACK REQUESTS
  input  logic                     own_req,
  input  logic [SLICE_COLUMNS-1:0] east_req,
  output logic [SLICE_COLUMNS-1:0] west_req,

  // WORDS FROM THE EAST
  input  logic                     east_valid,
  input  logic [WB_W-1:0]          east_data,
  input  logic                     east_last,
  input  logic                     east_depth,

  // WORDS OF THIS COLUMN'S SLICE
  input  logic                     own_valid,
  input  logic [WB_W-1:0]          own_data,
  input  logic                     own_last,
  input  logic                     own_depth,

  // WORDS TO THE WEST
  output logic                     west_valid,
  output logic [WB_W-1:0]          west_data,
  output logic                     west_last,
  output logic                     west_depth
);

  localparam int WORD_W = WB_W + 3;        // {from_east, depth, last, data}
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int SLOT_W = $clog2(WEST_SLOTS + 1);

  logic credit_here;

  assign credit_here = credit_in_column == 2'(COLUMN);

  // PASS CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= 1'b0;
      credit_out_valid <= 1'b0;
    end else begin
      slice_credit <= credit_in_valid && credit_here;
      credit_out_valid <= credit_in_valid && !credit_here;
    end
  end

  always_ff @(posedge clk) begin
    credit_out_column <= credit_in_column;
  end

  // REQUESTS
  // Bit c of west_req carries the request of column c, so the head sees one line per slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_req <= '0;
    end else begin
      for (int c = 0; c < SLICE_COLUMNS; c++) begin
        if (c == COLUMN)
          west_req[c] <= own_req;
        else if (c > COLUMN)
          west_req[c] <= east_req[c];
        else
          west_req[c] <= 1'b0;
      end
    end
  end

  // OWN WORD REGISTER
  // The slice's valid arrives late in the cycle, so its words are registered before the select.
  logic            own_q_valid;
  logic [WB_W-1:0] own_q_data;
  logic            own_q_last;
  logic            own_q_depth;

  always_ff @(posedge clk) begin
    if (!rst_n)
      own_q_valid <= 1'b0;
    else
      own_q_valid <= own_valid;
  end

  always_ff @(posedge clk) begin
    own_q_data <= own_data;
    own_q_last <= own_last;
    own_q_depth <= own_depth;
  end

  // INPUT SELECT
  // The head credits one pass of a row at a time, so the two inputs are never valid together.
  logic              in_valid;
  logic [WORD_W-1:0] in_word;

  assign in_valid = own_q_valid || east_valid;
  assign in_word = own_q_valid ? {1'b0, own_q_depth, own_q_last, own_q_data}
                               : {1'b1, east_depth, east_last, east_data};

  // WORD QUEUE
  // A word goes straight to the west register when the queue is empty and the hop has a slot.
  // Words from the east come only against this stage's slot credits, and the slice's own words
  // against the pass credits that the head counts over the whole chain, so both find room.
  logic [DEPTH-1:0][WORD_W-1:0] stored;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;
  logic [SLOT_W-1:0]    west_slots;
  logic                 have_slot;
  logic                 send;
  logic                 bypass;
  logic                 push;
  logic                 pop;
  logic [WORD_W-1:0]    out_word;

  assign have_slot = west_slots != '0 || hop_credit_in != 2'd0;
  assign send = have_slot && (in_valid || !bypass);
  assign pop = send && !bypass;
  assign push = in_valid && !(send && bypass);

  // The bypass, the read selects and the entries' load enables are one-hot registers kept with
  // the pointers, so no pointer decode lies ahead of their fanout over the word's bits.
  logic [DEPTH-1:0] load_entry;
  (* fsm_encoding = "none" *) logic [DEPTH-1:0] read_select;

  always_comb begin
    out_word = bypass ? in_word : '0;
    for (int i = 0; i < DEPTH; i++)
      out_word = out_word | ({WORD_W{read_select[i] && !bypass}} & stored[i]);
  end

  // The free entry at the write pointer takes the input word in every cycle in which the queue
  // has room, so its load enable does not wait for the valid from the east, which comes a slice
  // width away. A word is kept by moving the pointer.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WORD_W-1:0] entry;

    always_ff @(posedge clk) begin
      if (load_entry[i])
        entry <= in_word;
    end

    assign stored[i] = entry;
  end

  logic [POINTER_W-1:0] write_pointer_next;
  logic [POINTER_W:0]   count_next;

  assign write_pointer_next = push ? ((write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1)
                                   : write_pointer;
  assign count_next = count + (POINTER_W+1)'(push) - (POINTER_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      bypass <= 1'b1;
      read_select <= DEPTH'(1);
      load_entry <= DEPTH'(1);
      west_slots <= SLOT_W'(WEST_SLOTS);
    end else begin
      write_pointer <= write_pointer_next;
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      bypass <= count_next == '0;
      for (int i = 0; i < DEPTH; i++)
        load_entry[i] <= count_next != (POINTER_W+1)'(DEPTH) && write_pointer_next == POINTER_W'(i);
      west_slots <= west_slots + SLOT_W'(hop_credit_in) - SLOT_W'(send);
    end
  end

  // WORDS TO THE WEST
  // A slot is returned east only for a word that came from the east.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      hop_credit_out <= 1'b0;
    end else begin
      west_valid <= send;
      hop_credit_out <= send && out_word[WORD_W-1];
    end
  end

  // The word registers load in every cycle: the next stage reads them only in the cycle after a
  // send, when west_valid is 1, so only the valid waits for the slot credits.
  always_ff @(posedge clk) begin
    {west_depth, west_last, west_data} <= out_word[WORD_W-2:0];
  end

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(own_q_valid && east_valid))
        else $error("writeback words from two slices meet at column %0d", COLUMN);
      assert (!(push && count == (POINTER_W+1)'(DEPTH)))
        else $error("writeback word arrives at a full queue at column %0d", COLUMN);
      assert (bypass == (count == '0) && read_select == DEPTH'(1) << read_pointer)
        else $error("writeback queue selects off their pointers at column %0d", COLUMN);
    end
  end

endmodule
