// Register ring node 0x21: forwards flits and answers requests to the block's registers.
module rast_ring_node
  import rast_pkg::*;
(
  input  logic                ring_clk,
  input  logic                rst_n,

  // RING PORTS
  input  logic                ring_in_valid,
  input  logic [63:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [63:0]         ring_out_data,

  // FRAME REGISTERS
  output logic [ADDR_W-1:0]   bin_base,
  output logic [15:0]         bin_count,
  output logic [ADDR_W-1:0]   color_base,
  output logic [23:0]         color_pitch,
  output logic [ADDR_W-1:0]   depth_base,
  output logic [23:0]         depth_pitch,
  output logic [31:0]         surface_size,
  output logic [31:0]         clear_color,
  output logic [31:0]         clear_depth,
  output logic [4:0]          depth_ctrl,
  output logic [BLEND_W-1:0]  blend_ctrl,
  output logic [3:0]          start_id,
  output logic                start_push,

  // CORE STATUS
  input  logic                core_in_reset,
  input  logic                status_valid,
  input  logic [3:0]          status_frame_id,
  input  logic                status_running,
  input  logic [15:0]         status_bins_done,
  input  logic [31:0]         status_skipped,
  input  logic [31:0]         status_pixels,
  input  logic [31:0]         status_busy_cycles,
  input  logic [2:0]          status_errors
);

  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [7:0] REG_CTRL            = 8'h00;
  localparam logic [7:0] REG_STATUS          = 8'h01;
  localparam logic [7:0] REG_BIN_BASE_LO     = 8'h02;
  localparam logic [7:0] REG_BIN_BASE_HI     = 8'h03;
  localparam logic [7:0] REG_BIN_COUNT       = 8'h04;
  localparam logic [7:0] REG_COLOR_BASE_LO   = 8'h05;
  localparam logic [7:0] REG_COLOR_BASE_HI   = 8'h06;
  localparam logic [7:0] REG_COLOR_PITCH     = 8'h07;
  localparam logic [7:0] REG_DEPTH_BASE_LO   = 8'h08;
  localparam logic [7:0] REG_DEPTH_BASE_HI   = 8'h09;
  localparam logic [7:0] REG_DEPTH_PITCH     = 8'h0A;
  localparam logic [7:0] REG_SURFACE_SIZE    = 8'h0B;
  localparam logic [7:0] REG_CLEAR_COLOR     = 8'h0C;
  localparam logic [7:0] REG_CLEAR_DEPTH     = 8'h0D;
  localparam logic [7:0] REG_DEPTH_CTRL      = 8'h0E;
  localparam logic [7:0] REG_BLEND_CTRL      = 8'h0F;
  localparam logic [7:0] REG_BINS_DONE       = 8'h10;
  localparam logic [7:0] REG_ERROR_FLAGS     = 8'h11;
  localparam logic [7:0] REG_SKIPPED_RECORDS = 8'h12;
  localparam logic [7:0] REG_PIXELS_RETIRED  = 8'h13;
  localparam logic [7:0] REG_BUSY_CYCLES     = 8'h14;
  localparam logic [7:0] REG_ID              = 8'h15;
  localparam logic [31:0] BLOCK_ID = 32'h5241_5354;

  localparam int ERR_START_REJECTED = 3;
  localparam int ERR_FRAME_ABORTED = 4;

  // INPUT REGISTER
  logic        in_valid;
  logic [63:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // REQUEST DECODE
  logic [1:0]  kind;
  logic [5:0]  node;
  logic [7:0]  index;
  logic [7:0]  tag;
  logic [31:0] wdata;
  logic        request;
  logic        read_request;
  logic        write_request;

  assign kind = in_data[63:62];
  assign node = in_data[61:56];
  assign index = in_data[55:48];
  assign tag = in_data[47:40];
  assign wdata = in_data[31:0];
  assign request = in_valid && (kind == KIND_READ || kind == KIND_WRITE) && node == 6'(RING_NODE_ID);
  assign read_request = request && kind == KIND_READ;
  assign write_request = request && kind == KIND_WRITE;

  // REGISTERS
  logic [31:0] bin_base_lo;
  logic [7:0]  bin_base_hi;
  logic [31:0] color_base_lo;
  logic [7:0]  color_base_hi;
  logic [31:0] depth_base_lo;
  logic [7:0]  depth_base_hi;
  logic [15:0] bins_done;
  logic [4:0]  error_flags;
  logic [31:0] skipped_records;
  logic [31:0] pixels_retired;
  logic [31:0] busy_cycles;
  logic        busy_frame;        // a frame started here has not been reported finished
  logic        synced;            // a status transfer arrived since the last ring or core reset
  logic        busy;

  assign busy = core_in_reset || !synced || busy_frame;

  assign bin_base = {bin_base_hi, bin_base_lo};
  assign color_base = {color_base_hi, color_base_lo};
  assign depth_base = {depth_base_hi, depth_base_lo};

  // ACCESS CHECK
  logic        frame_register;
  logic        known_register;
  logic        writable;
  logic        start_write;
  logic        start_accept;
  logic        write_accept;
  logic        response_error;

  assign frame_register = index >= REG_BIN_BASE_LO && index <= REG_BLEND_CTRL;
  assign known_register = index <= REG_ID;
  assign writable = index == REG_CTRL || frame_register || index == REG_ERROR_FLAGS;
  assign start_write = write_request && index == REG_CTRL && wdata[0];
  assign start_accept = start_write && !busy;
  assign write_accept = write_request && writable && !(frame_register && busy) && !(start_write && busy);

  always_comb begin
    if (read_request)
      response_error = !known_register;
    else
      response_error = !write_accept;
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    case (index)
      REG_STATUS:          read_data = {29'd0, |error_flags, core_in_reset, busy};
      REG_BIN_BASE_LO:     read_data = bin_base_lo;
      REG_BIN_BASE_HI:     read_data = {24'd0, bin_base_hi};
      REG_BIN_COUNT:       read_data = {16'd0, bin_count};
      REG_COLOR_BASE_LO:   read_data = color_base_lo;
      REG_COLOR_BASE_HI:   read_data = {24'd0, color_base_hi};
      REG_COLOR_PITCH:     read_data = {8'd0, color_pitch};
      REG_DEPTH_BASE_LO:   read_data = depth_base_lo;
      REG_DEPTH_BASE_HI:   read_data = {24'd0, depth_base_hi};
      REG_DEPTH_PITCH:     read_data = {8'd0, depth_pitch};
      REG_SURFACE_SIZE:    read_data = surface_size;
      REG_CLEAR_COLOR:     read_data = clear_color;
      REG_CLEAR_DEPTH:     read_data = clear_depth;
      REG_DEPTH_CTRL:      read_data = {27'd0, depth_ctrl};
      REG_BLEND_CTRL:      read_data = {9'd0, blend_ctrl};
      REG_BINS_DONE:       read_data = {16'd0, bins_done};
      REG_ERROR_FLAGS:     read_data = {27'd0, error_flags};
      REG_SKIPPED_RECORDS: read_data = skipped_records;
      REG_PIXELS_RETIRED:  read_data = pixels_retired;
      REG_BUSY_CYCLES:     read_data = busy_cycles;
      REG_ID:              read_data = BLOCK_ID;
      default:             read_data = 32'd0;
    endcase
  end

  // OUTPUT REGISTER
  // A request to this node leaves in its own slot as the response, one cycle after it arrived.
  logic [63:0] response;

  assign response = {KIND_RESPONSE, 6'(RING_NODE_ID), index, tag, 7'd0, response_error,
                     read_request ? read_data : wdata};

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= in_valid;
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= request ? response : in_data;
  end

  // FRAME REGISTER WRITES
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      bin_base_lo <= '0;
      bin_base_hi <= '0;
      bin_count <= '0;
      color_base_lo <= '0;
      color_base_hi <= '0;
      color_pitch <= '0;
      depth_base_lo <= '0;
      depth_base_hi <= '0;
      depth_pitch <= '0;
      surface_size <= '0;
      clear_color <= '0;
      clear_depth <= '0;
      depth_ctrl <= '0;
      blend_ctrl <= '0;
    end else if (write_accept && frame_register) begin
      case (index)
        REG_BIN_BASE_LO:   bin_base_lo <= wdata;
        REG_BIN_BASE_HI:   bin_base_hi <= wdata[7:0];
        REG_BIN_COUNT:     bin_count <= wdata[15:0];
        REG_COLOR_BASE_LO: color_base_lo <= wdata;
        REG_COLOR_BASE_HI: color_base_hi <= wdata[7:0];
        REG_COLOR_PITCH:   color_pitch <= wdata[23:0];
        REG_DEPTH_BASE_LO: depth_base_lo <= wdata;
        REG_DEPTH_BASE_HI: depth_base_hi <= wdata[7:0];
        REG_DEPTH_PITCH:   depth_pitch <= wdata[23:0];
        REG_SURFACE_SIZE:  surface_size <= wdata;
        REG_CLEAR_COLOR:   clear_color <= wdata;
        REG_CLEAR_DEPTH:   clear_depth <= wdata;
        REG_DEPTH_CTRL:    depth_ctrl <= wdata[4:0];
        REG_BLEND_CTRL:    blend_ctrl <= wdata[BLEND_W-1:0];
        default:           ;
      endcase
    end
  end

  // FRAME START AND BUSY
  // Busy follows frame ids: the start carries a new id, and only a status report of that id
  // with the frame no longer running clears it. After a ring or core reset the node takes
  // the id and state of the first status report instead.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      busy_frame <= 1'b0;
      synced <= 1'b0;
      start_id <= '0;
      start_push <= 1'b0;
    end else begin
      start_push <= start_accept;
      if (core_in_reset) begin
        synced <= 1'b0;
        busy_frame <= 1'b0;
      end else if (start_accept) begin
        busy_frame <= 1'b1;
        start_id <= start_id + 4'd1;
      end else if (status_valid) begin
        if (!synced) begin
          synced <= 1'b1;
          start_id <= status_frame_id;
          busy_frame <= status_running;
        end else if (status_frame_id == start_id && !status_running) begin
          busy_frame <= 1'b0;
        end
      end
    end
  end

  // STATUS COPIES
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      bins_done <= '0;
      skipped_records <= '0;
      pixels_retired <= '0;
      busy_cycles <= '0;
    end else if (status_valid) begin
      bins_done <= status_bins_done;
      skipped_records <= status_skipped;
      pixels_retired <= status_pixels;
      busy_cycles <= status_busy_cycles;
    end
  end

  // ERROR FLAGS
  // A flag raised in the same cycle as a clearing write stays set.
  logic [4:0] error_set;
  logic [4:0] error_clear;

  always_comb begin
    error_set = '0;
    error_set[2:0] = status_valid ? status_errors : 3'd0;
    error_set[ERR_START_REJECTED] = start_write && busy;
    error_set[ERR_FRAME_ABORTED] = core_in_reset && synced && busy_frame;
    error_clear = (write_accept && index == REG_ERROR_FLAGS) ? wdata[4:0] : 5'd0;
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n)
      error_flags <= '0;
    else
      error_flags <= (error_flags & ~error_clear) | error_set;
  end

endmodule
