// Writeback chain stage of one slice column: passes the stream from the east or its own slice's words.
module rast_wb_stage
  import rast_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  // CREDITS FROM THE WEST
  input  logic              credit_in_valid,
  input  logic [1:0]        credit_in_column,
  output logic              credit_out_valid,
  output logic [1:0]        credit_out_column,
  output logic              slice_credit,

  // WORDS FROM THE EAST
  input  logic              east_valid,
  input  logic [WB_W-1:0]   east_data,
  input  logic              east_last,
  input  logic              east_depth,

  // WORDS OF THIS COLUMN'S SLICE
  input  logic              own_valid,
  input  logic [WB_W-1:0]   own_data,
  input  logic              own_last,
  input  logic              own_depth,

  // WORDS TO THE WEST
  output logic              west_valid,
  output logic [WB_W-1:0]   west_data,
  output logic              west_last,
  output logic              west_depth
);

  logic credit_here;

  assign credit_here = credit_in_column == 2'(COLUMN);

  // CREDITS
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

  // WORDS
  // The head credits one pass of a row at a time, so the two inputs are never valid together.
  always_ff @(posedge clk) begin
    if (!rst_n)
      west_valid <= 1'b0;
    else
      west_valid <= own_valid || east_valid;
  end

  always_ff @(posedge clk) begin
    west_data <= own_valid ? own_data : east_data;
    west_last <= own_valid ? own_last : east_last;
    west_depth <= own_valid ? own_depth : east_depth;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(own_valid && east_valid))
        else $error("writeback words from two slices meet at column %0d", COLUMN);
    end
  end

endmodule
