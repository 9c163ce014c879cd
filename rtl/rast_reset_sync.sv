// Reset synchronizer: the pin asserts asynchronously, the logic behind it uses the result synchronously.
module rast_reset_sync #(
  parameter bit STRETCH = 1'b0,           // hold the result low for two cycles at least
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  output logic [COPIES-1:0] rst_n_sync
);

  logic synced;

  rast_sync2 u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (synced)
  );

  // STRETCH
  // A one-cycle pulse at the pin can leave the synchronizer as a one-cycle reset. Stretched to
  // two, it also covers logic that takes the reset from a register copy one edge later. Each
  // copy has a stretch register of its own, so that its buffer tree starts at its own gate.
  if (STRETCH) begin : g_stretch
    logic [COPIES-1:0] held;

    always_ff @(posedge clk) begin
      held <= {COPIES{synced}};
    end

    assign rst_n_sync = {COPIES{synced}} & held;
  end else begin : g_plain
    assign rst_n_sync = {COPIES{synced}};
  end

endmodule
