// Core reset to the spine columns, with a settle window for the head after reset.
module rast_reset_tree
  import rast_pkg::*;
#(
  parameter int SETTLE_CYCLES = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     slice_rst_n,          // the same reset, on a net of its own
  output logic [SLICE_COLUMNS-1:0] column_rst_n,
  output logic [SLICE_COLUMNS-1:0] spine_rst_n,
  output logic                     settled
);

  logic [4:0] settle_count;

  // COLUMN RESETS
  // Every core flip-flop takes the synchronized reset on the same edge, through a buffer tree
  // and no register stages. With register stages a short reset reached the slices after the
  // shader clusters, reset from the pin, had already left it, so a quad crossed the reset.
  assign column_rst_n = {SLICE_COLUMNS{slice_rst_n}};

  // SPINE RESETS
  // The spine stages between the head and the slices drive no port, so each column's stages take
  // the reset from a register copy of their own, one edge after the head and the slices. The
  // synchronizer holds every reset for two cycles at least, so the stages are still in reset on
  // the first edge on which the head and the slices run, and the head and the slices are still
  // in reset while the stages pass on their last words. The settle window keeps frame starts and
  // slice events away from the stages until long after they have left reset.
  always_ff @(posedge clk) begin
    spine_rst_n <= {SLICE_COLUMNS{slice_rst_n}};
  end

  // SETTLE WINDOW
  // The head ignores slice events and holds frame starts for a fixed window after its reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 5'(SETTLE_CYCLES);
      settled <= 1'b0;
    end else begin
      if (settle_count != 5'd0)
        settle_count <= settle_count - 5'd1;
      settled <= (settle_count == 5'd0);
    end
  end

endmodule
