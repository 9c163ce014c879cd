// Writeback chain stage of one slice column in the outer channel: passes words, credits and requests.
module rast_wb_stage
  import rast_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // PASS CREDITS FROM THE WEST
  input  logic                     credit_in_valid,
  input  logic [1:0]               credit_in_column,
  output logic                     credit_out_valid,
  output logic [1:0]               credit_out_column,
  output logic                     slice_credit,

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

  // WORDS TO THE WEST
  // The head credits one pass of a row at a time, and only against room in its own buffer, so
  // the two inputs are never valid together and no word ever waits here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      west_valid <= 1'b0;
    else
      west_valid <= own_q_valid || east_valid;
  end

  always_ff @(posedge clk) begin
    if (own_q_valid)
      {west_depth, west_last, west_data} <= {own_q_depth, own_q_last, own_q_data};
    else
      {west_depth, west_last, west_data} <= {east_depth, east_last, east_data};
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
    end
  end

endmodule
