// Frame start and status handshakes between the ring clock and the core clock, with reset flags.
module rast_cfg_crossing
  import rast_pkg::*;
(
  // RING SIDE
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                start_push,
  input  logic [3:0]          start_id,
  // Address and pitch bits below the required alignment are not copied to the core.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]   ring_bin_base,
  input  logic [15:0]         ring_bin_count,
  input  logic [ADDR_W-1:0]   ring_color_base,
  input  logic [23:0]         ring_color_pitch,
  input  logic [ADDR_W-1:0]   ring_depth_base,
  input  logic [23:0]         ring_depth_pitch,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         ring_surface_size,
  input  logic [31:0]         ring_clear_color,
  input  logic [31:0]         ring_clear_depth,
  input  logic [4:0]          ring_depth_ctrl,
  input  logic [BLEND_W-1:0]  ring_blend_ctrl,
  output logic                core_in_reset,
  output logic                status_valid,
  output logic [3:0]          status_frame_id,
  output logic                status_running,
  output logic [15:0]         status_bins_done,
  output logic [31:0]         status_skipped,
  output logic [31:0]         status_pixels,
  output logic [31:0]         status_busy_cycles,
  output logic [2:0]          status_errors,

  // CORE SIDE
  input  logic                clk,
  input  logic                rst_n,
  input  logic                start_allowed,
  output logic                frame_start,
  output logic [3:0]          frame_id,
  output logic [ADDR_W-6:0]   bin_base,           // in 32-byte units
  output logic [15:0]         bin_count,
  output logic [ADDR_W-1:0]   color_base,
  output logic [23:0]         color_pitch,
  output logic [ADDR_W-1:0]   depth_base,
  output logic [23:0]         depth_pitch,
  output logic [15:0]         surface_width,
  output logic [15:0]         surface_height,
  output logic [31:0]         clear_color,
  output logic [31:0]         clear_depth,
  output logic [4:0]          depth_ctrl,
  output logic [BLEND_W-1:0]  blend_ctrl,
  input  logic                core_running,
  input  logic [3:0]          core_frame_id,
  input  logic [15:0]         core_bins_done,
  input  logic [31:0]         core_skipped,
  input  logic [31:0]         core_pixels,
  input  logic [31:0]         core_busy_cycles,
  input  logic [2:0]          core_error_events
);

  // RING SIDE HANDSHAKE STATE
  logic ring_flag;          // ring side was reset, not yet seen by the core
  logic ring_echo;          // core's copy of ring_flag, back in the ring domain
  logic core_flag_seen;     // core side flag, synchronized
  logic start_req;
  logic start_pending;
  logic start_ack_seen;
  logic status_req_seen;
  logic status_ack;
  logic ring_armed;

  // CORE SIDE HANDSHAKE STATE
  logic core_flag;          // core side was reset, not yet seen by the ring
  logic core_echo;          // ring's copy of core_flag, back in the core domain
  logic ring_flag_seen;     // ring side flag, synchronized
  logic start_req_seen;
  logic start_ack;
  logic status_req;
  logic status_ack_seen;
  logic core_armed;

  // SYNCHRONIZERS INTO THE RING DOMAIN
  rast_sync2 u_sync_core_flag (
    .clk (ring_clk),
    .d   (core_flag),
    .q   (core_flag_seen)
  );

  rast_sync2 u_sync_ring_echo (
    .clk (ring_clk),
    .d   (ring_flag_seen),
    .q   (ring_echo)
  );

  rast_sync2 u_sync_start_ack (
    .clk (ring_clk),
    .d   (start_ack),
    .q   (start_ack_seen)
  );

  rast_sync2 u_sync_status_req (
    .clk (ring_clk),
    .d   (status_req),
    .q   (status_req_seen)
  );

  // SYNCHRONIZERS INTO THE CORE DOMAIN
  rast_sync2 u_sync_ring_flag (
    .clk (clk),
    .d   (ring_flag),
    .q   (ring_flag_seen)
  );

  rast_sync2 u_sync_core_echo (
    .clk (clk),
    .d   (core_flag_seen),
    .q   (core_echo)
  );

  rast_sync2 u_sync_start_req (
    .clk (clk),
    .d   (start_req),
    .q   (start_req_seen)
  );

  rast_sync2 u_sync_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_seen)
  );

  // RING RESET FLAG
  // The flag stays set until the core has echoed it and the core's request has been seen low,
  // so every request seen once the echo has fallen again was raised after this reset.
  assign ring_armed = !ring_flag && !ring_echo;
  assign core_in_reset = core_flag_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_flag <= 1'b1;
    else if (ring_echo && !status_req_seen)
      ring_flag <= 1'b0;
  end

  // START REQUEST
  // The frame registers are the request data: the ring node rejects writes to them while busy.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else if (core_flag_seen) begin
      start_pending <= 1'b0;
      start_req <= 1'b0;
    end else begin
      if (start_push)
        start_pending <= 1'b1;
      else if (start_req && start_ack_seen)
        start_pending <= 1'b0;
      if (start_req && start_ack_seen)
        start_req <= 1'b0;
      else if (start_pending && !start_req && !start_ack_seen && ring_armed)
        start_req <= 1'b1;
    end
  end

  // STATUS ACKNOWLEDGE
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else if (core_flag_seen) begin
      status_ack <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      status_valid <= ring_armed && status_req_seen && !status_ack;
      if (ring_armed && status_req_seen)
        status_ack <= 1'b1;
      else if (!status_req_seen)
        status_ack <= 1'b0;
    end
  end

  // CORE RESET FLAG
  assign core_armed = !core_flag && !core_echo;

  always_ff @(posedge clk) begin
    if (!rst_n)
      core_flag <= 1'b1;
    else if (core_echo && !start_req_seen)
      core_flag <= 1'b0;
  end

  // START ACKNOWLEDGE
  // The request data is captured first, and the start is taken only if the request is still
  // seen high three edges later. A ring reset drops the request and clears the frame registers
  // on one ring edge, so a capture that raced with it is discarded here.
  typedef enum logic [2:0] {
    START_IDLE,
    START_CHECK1,
    START_CHECK2,
    START_CHECK3,
    START_DONE
  } start_state_t;

  start_state_t start_state;
  logic         start_capture;

  assign start_capture = start_state == START_IDLE && core_armed && !ring_flag_seen && start_req_seen
                         && start_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= START_IDLE;
      start_ack <= 1'b0;
      frame_start <= 1'b0;
    end else if (ring_flag_seen) begin
      start_state <= START_IDLE;
      start_ack <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (start_state)
        START_IDLE: begin
          if (start_capture)
            start_state <= START_CHECK1;
        end
        START_CHECK1: begin
          start_state <= start_req_seen ? START_CHECK2 : START_IDLE;
        end
        START_CHECK2: begin
          start_state <= start_req_seen ? START_CHECK3 : START_IDLE;
        end
        START_CHECK3: begin
          if (start_req_seen) begin
            start_state <= START_DONE;
            start_ack <= 1'b1;
            frame_start <= 1'b1;
          end else begin
            start_state <= START_IDLE;
          end
        end
        default: begin
          if (!start_req_seen) begin
            start_ack <= 1'b0;
            start_state <= START_IDLE;
          end
        end
      endcase
    end
  end

  // SHADOW REGISTERS
  always_ff @(posedge clk) begin
    if (start_capture) begin
      frame_id <= start_id;
      bin_base <= ring_bin_base[ADDR_W-1:5];
      bin_count <= ring_bin_count;
      color_base <= {ring_color_base[ADDR_W-1:7], 7'd0};
      color_pitch <= {ring_color_pitch[23:7], 7'd0};
      depth_base <= {ring_depth_base[ADDR_W-1:7], 7'd0};
      depth_pitch <= {ring_depth_pitch[23:7], 7'd0};
      surface_width <= ring_surface_size[15:0];
      surface_height <= ring_surface_size[31:16];
      clear_color <= ring_clear_color;
      clear_depth <= ring_clear_depth;
      depth_ctrl <= ring_depth_ctrl;
      blend_ctrl <= ring_blend_ctrl;
    end
  end

  // STATUS REQUEST
  // Error events wait in a pending set until a transfer carries them, so each reaches the ring once.
  logic       status_load;
  logic [2:0] error_pending;
  logic [3:0] hold_frame_id;
  logic       hold_running;
  logic [15:0] hold_bins_done;
  logic [31:0] hold_skipped;
  logic [31:0] hold_pixels;
  logic [31:0] hold_busy_cycles;
  logic [2:0]  hold_errors;

  assign status_load = !status_req && !status_ack_seen && core_armed && !ring_flag_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      error_pending <= '0;
    end else begin
      if (ring_flag_seen)
        status_req <= 1'b0;
      else if (status_load)
        status_req <= 1'b1;
      else if (status_ack_seen)
        status_req <= 1'b0;
      if (status_load)
        error_pending <= core_error_events;
      else
        error_pending <= error_pending | core_error_events;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      hold_frame_id <= core_frame_id;
      hold_running <= core_running;
      hold_bins_done <= core_bins_done;
      hold_skipped <= core_skipped;
      hold_pixels <= core_pixels;
      hold_busy_cycles <= core_busy_cycles;
      hold_errors <= error_pending;
    end
  end

  // Captured by the ring node on status_valid; the hold registers are stable until the acknowledge.
  assign status_frame_id = hold_frame_id;
  assign status_running = hold_running;
  assign status_bins_done = hold_bins_done;
  assign status_skipped = hold_skipped;
  assign status_pixels = hold_pixels;
  assign status_busy_cycles = hold_busy_cycles;
  assign status_errors = hold_errors;

endmodule
