// Core-side frame state: start, end detection and the status counters reported to the ring.
module rast_frame_ctrl
  import rast_pkg::*;
#(
  parameter int END_WAIT_CYCLES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    settled,

  // FRAME
  input  logic                    frame_start,
  input  logic [3:0]              start_frame_id,
  input  logic [15:0]             bin_count,
  output logic                    start_allowed,
  output logic                    running,
  output logic [3:0]              frame_id,

  // EVENTS
  input  logic                    desc_failed,       // bin finished by a descriptor read error
  input  logic [1:0]              tiles_finished,
  input  logic                    record_failed,
  input  logic                    write_error,
  input  logic [SLICES-1:0]       slice_busy,
  input  logic [3*SLICES-1:0]     slice_pixels,

  // STATUS
  output logic [15:0]             bins_done,
  output logic [31:0]             skipped_records,
  output logic [31:0]             pixels_retired,
  output logic [31:0]             busy_cycles,
  output logic [2:0]              error_events
);

  // SLICE ACTIVITY
  logic            any_busy;
  logic [4:0]      pixel_pair [4];
  logic [5:0]      pixel_half [2];
  logic [5:0]      pixel_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_busy <= 1'b0;
      for (int i = 0; i < 4; i++)
        pixel_pair[i] <= '0;
      for (int i = 0; i < 2; i++)
        pixel_half[i] <= '0;
      pixel_sum <= '0;
    end else begin
      any_busy <= |slice_busy;
      for (int i = 0; i < 4; i++)
        pixel_pair[i] <= 5'(slice_pixels[6*i +: 3]) + 5'(slice_pixels[6*i+3 +: 3]);
      for (int i = 0; i < 2; i++)
        pixel_half[i] <= 6'(pixel_pair[2*i]) + 6'(pixel_pair[2*i+1]);
      pixel_sum <= pixel_half[0] + pixel_half[1];
    end
  end

  // FRAME STATE
  // The end wait covers the delay from the start pulse to the slices' busy flags, so a frame
  // of no bins still waits for the clear pass it starts in every slice.
  logic [5:0]  end_wait;
  logic        all_finished;

  assign all_finished = bins_done == bin_count;
  assign start_allowed = settled && !running && !any_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_id <= '0;
      end_wait <= '0;
    end else if (frame_start) begin
      running <= 1'b1;
      frame_id <= start_frame_id;
      end_wait <= 6'(END_WAIT_CYCLES);
    end else if (running) begin
      if (end_wait != 6'd0)
        end_wait <= end_wait - 6'd1;
      else if (all_finished && !any_busy)
        running <= 1'b0;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_done <= '0;
      skipped_records <= '0;
      pixels_retired <= '0;
      busy_cycles <= '0;
      error_events <= '0;
    end else begin
      if (frame_start) begin
        bins_done <= '0;
        skipped_records <= '0;
      end else begin
        bins_done <= bins_done + 16'(desc_failed) + 16'(tiles_finished);
        skipped_records <= skipped_records + 32'(record_failed);
      end
      pixels_retired <= pixels_retired + 32'(pixel_sum);
      busy_cycles <= busy_cycles + 32'(any_busy);
      error_events <= {write_error, desc_failed, record_failed};
    end
  end

endmodule
