// Two-entry skid buffer with a registered ready towards the sender.
module rast_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             in_take;

  // NEXT STATE WITH THE OUTPUT HELD
  logic             hold_out_valid;
  logic             hold_spare_valid;
  logic             hold_in_ready;
  logic [WIDTH-1:0] hold_data;

  // NEXT STATE WITH THE OUTPUT MOVING
  logic             move_out_valid;
  logic [WIDTH-1:0] move_data;

  // out_ready is a port input that arrives late and loads every output register, so both
  // outcomes are prepared from flops and in_valid, and out_ready only selects between them.
  assign in_take = in_valid & in_ready;

  assign hold_out_valid = out_valid | in_take;
  assign hold_spare_valid = out_valid & (spare_valid | in_take);
  assign hold_in_ready = ~out_valid | (in_ready & ~in_valid);
  assign hold_data = out_valid ? out_data : in_data;

  assign move_out_valid = spare_valid | in_take;
  assign move_data = spare_valid ? spare_data : in_data;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_ready) begin
      out_valid <= move_out_valid;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      out_valid <= hold_out_valid;
      spare_valid <= hold_spare_valid;
      in_ready <= hold_in_ready;
    end
  end

  // DATA
  // The spare is written on every take. With the output moving it is not marked valid,
  // since in_ready high means the spare was empty.
  always_ff @(posedge clk) begin
    out_data <= out_ready ? move_data : hold_data;
    if (in_take)
      spare_data <= in_data;
  end

endmodule
