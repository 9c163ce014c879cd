// Sequencing of the back end: clear pass, rendering, and the writeback passes of each bin.
module rast_back_ctrl (
  input  logic clk,
  input  logic rst_n,

  input  logic frame_start,
  input  logic depth_store,
  input  logic end_seen,           // an end-of-bin token has left the scoreboard
  input  logic scoreboard_empty,   // no position pending, blend pipeline empty
  input  logic back_idle,          // nothing queued or in flight in the back end

  output logic render_enable,
  output logic clear_start,
  input  logic clear_done,
  output logic pass_start,
  output logic pass_depth,
  input  logic pass_done,

  output logic bin_credit,
  output logic busy
);

  typedef enum logic [2:0] {
    CLEAR_WAIT,
    CLEAR,
    RENDER,
    COLOR_PASS,
    DEPTH_PASS
  } state_t;

  state_t state;
  logic   clear_wanted;
  logic   end_pending;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR_WAIT;
      clear_wanted <= 1'b1;
      end_pending <= 1'b0;
      clear_start <= 1'b0;
      pass_start <= 1'b0;
      pass_depth <= 1'b0;
      bin_credit <= 1'b0;
      render_enable <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      pass_start <= 1'b0;
      bin_credit <= 1'b0;
      if (end_seen)
        end_pending <= 1'b1;
      // Rendering stops on the edge that sees a new frame, ahead of the clear.
      if (frame_start) begin
        clear_wanted <= 1'b1;
        render_enable <= 1'b0;
      end

      case (state)
        CLEAR_WAIT: begin
          if (!end_pending && back_idle) begin
            state <= CLEAR;
            clear_start <= 1'b1;
            clear_wanted <= 1'b0;
          end
        end

        // A new frame during the clear pass restarts it with the new values.
        CLEAR: begin
          if (clear_wanted) begin
            clear_start <= 1'b1;
            clear_wanted <= 1'b0;
          end else if (clear_done) begin
            state <= RENDER;
            render_enable <= ~frame_start;
          end
        end

        RENDER: begin
          if (end_pending && scoreboard_empty) begin
            state <= COLOR_PASS;
            end_pending <= 1'b0;
            pass_start <= 1'b1;
            pass_depth <= 1'b0;
            render_enable <= 1'b0;
          end else if (clear_wanted && !end_pending) begin
            state <= CLEAR_WAIT;
            render_enable <= 1'b0;
          end
        end

        COLOR_PASS: begin
          if (pass_done && depth_store) begin
            state <= DEPTH_PASS;
            pass_start <= 1'b1;
            pass_depth <= 1'b1;
          end else if (pass_done) begin
            state <= clear_wanted ? CLEAR_WAIT : RENDER;
            render_enable <= ~clear_wanted & ~frame_start;
            bin_credit <= 1'b1;
          end
        end

        DEPTH_PASS: begin
          if (pass_done) begin
            state <= clear_wanted ? CLEAR_WAIT : RENDER;
            render_enable <= ~clear_wanted & ~frame_start;
            bin_credit <= 1'b1;
          end
        end

        default: begin
          state <= CLEAR_WAIT;
          render_enable <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      busy <= 1'b0;
    else
      busy <= (state != RENDER) | clear_wanted | end_pending | ~back_idle;
  end

endmodule
