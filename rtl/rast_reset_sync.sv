// Reset synchronizer: the pin asserts asynchronously, the logic behind it uses the result synchronously.
module rast_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n_sync
);

  rast_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (rst_n_sync)
  );

endmodule
