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
  logic             out_load;

  assign in_take = in_valid & in_ready;
  assign out_load = out_ready | ~out_valid;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (out_load) begin
      out_valid <= spare_valid | in_take;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else if (in_take) begin
      spare_valid <= 1'b1;
      in_ready <= 1'b0;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_load)
      out_data <= spare_valid ? spare_data : in_data;
    if (!out_load && in_take)
      spare_data <= in_data;
  end

endmodule
