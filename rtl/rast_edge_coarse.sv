// Block walker that classifies 16x16 blocks by their corners and issues the 4x4 blocks of a record.
module rast_edge_coarse
  import rast_pkg::*;
#(
  parameter int FIFO_PTR_W = 2          // block FIFO of 2**FIFO_PTR_W entries
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  // NEXT RECORD
  input  logic                   next_valid,
  output logic                   next_take,
  input  logic                   next_none,
  input  logic                   next_last,
  input  logic [BIN_TAG_W-1:0]   next_tag,
  input  logic [REC_INDEX_W-1:0] next_index,
  input  logic                   next_full,
  input  logic                   next_block4,
  input  logic                   next_block16,
  input  logic [2:0]             next_bx,
  input  logic [2:0]             next_by,
  input  logic [EDGE_EVAL_W-1:0] next_origin [3],
  input  logic [15:0]            next_a [3],
  input  logic [15:0]            next_b [3],
  input  logic [17:0]            next_a3 [3],
  input  logic [17:0]            next_b3 [3],
  input  logic [19:0]            next_a15 [3],
  input  logic [19:0]            next_b15 [3],
  input  logic [20:0]            next_ab15 [3],
  input  logic [23:0]            next_z,
  input  logic [7:0]             next_z_low,
  input  logic [23:0]            next_zx,
  input  logic [23:0]            next_zy,

  // BLOCKS OUT
  input  logic                   block_pop,        // a block left the block FIFO
  output logic                   block_valid,
  output logic                   block_end,        // end-of-bin token
  output logic                   block_full,
  output logic [2:0]             block_bx,
  output logic [2:0]             block_by,
  output logic [BIN_TAG_W-1:0]   block_tag,
  output logic [REC_INDEX_W-1:0] block_index,
  output logic [EDGE_EVAL_W-1:0] block_edge [3],   // edge values at the block origin
  output logic [15:0]            block_a [3],
  output logic [15:0]            block_b [3],
  output logic [17:0]            block_a3 [3],
  output logic [17:0]            block_b3 [3],
  output logic [23:0]            block_z,
  output logic [7:0]             block_z_low,
  output logic [23:0]            block_zx,
  output logic [23:0]            block_zy,

  output logic                   busy
);

  localparam int EW = EDGE_EVAL_W;
  localparam int FIFO_DEPTH = 1 << FIFO_PTR_W;
  localparam int SPACE_W = FIFO_PTR_W + 1;

  typedef enum logic [1:0] {
    IDLE,
    COARSE,
    WALK,
    TOKEN
  } state_t;

  state_t state;

  // CURRENT RECORD
  logic                   current_last;
  logic                   current_full;
  logic                   current_block4;
  logic                   current_block16;
  logic [BIN_TAG_W-1:0]   current_tag;
  logic [REC_INDEX_W-1:0] current_index;
  logic [15:0]            current_a [3];
  logic [15:0]            current_b [3];
  logic [17:0]            current_a3 [3];
  logic [17:0]            current_b3 [3];
  logic [19:0]            current_a15 [3];
  logic [19:0]            current_b15 [3];
  logic [20:0]            current_ab15 [3];
  logic [7:0]             current_z_low;
  logic [23:0]            current_zx;
  logic [23:0]            current_zy;

  // POSITION
  logic [EW-1:0] edge_block [3];    // current 4x4 block
  logic [EW-1:0] edge_row [3];      // first block of the current row
  logic [EW-1:0] edge_16 [3];       // current 16x16 block
  logic [23:0]   z_block;
  logic [23:0]   z_row;
  logic [23:0]   z_16;
  logic [2:0]    base_bx;           // current 16x16 block, in 4x4 blocks
  logic [2:0]    base_by;
  logic [1:0]    local_x;
  logic [1:0]    local_y;
  logic [1:0]    quarter;           // 16x16 block of a whole-tile region, in walk order
  logic          class_outside;
  logic          class_full;

  // FIFO SPACE
  logic [SPACE_W-1:0] space;
  logic               pop_q;
  logic               emit_ok;

  assign emit_ok = (space != '0);

  // STEP DECISIONS
  logic walk_emit;
  logic walk_skip;
  logic block_last;
  logic move16;
  logic region_end;
  logic record_done;
  logic token_emit;
  logic record_finish;
  logic step_right;
  logic step_down;
  logic jump16;

  assign walk_emit     = (state == WALK) & ~class_outside & emit_ok;
  assign walk_skip     = (state == WALK) & class_outside;
  assign block_last    = current_block4 | ((local_x == 2'd3) & (local_y == 2'd3));
  assign move16        = walk_skip | (walk_emit & block_last);
  assign region_end    = current_block4 | current_block16 | (quarter == 2'd3);
  assign record_done   = move16 & region_end;
  assign token_emit    = (state == TOKEN) & emit_ok;
  assign record_finish = (record_done & ~current_last) | token_emit;
  assign next_take     = next_valid & ((state == IDLE) | record_finish);
  assign step_right    = walk_emit & ~block_last & (local_x != 2'd3);
  assign step_down     = walk_emit & ~block_last & (local_x == 2'd3);
  assign jump16        = move16 & ~region_end;

  // PLANE STEPS
  // Whole-tile regions visit their 16x16 blocks in the order (0,0), (1,0), (1,1), (0,1),
  // so every move is one addition of 16a, 16b or -16a.
  logic [EW-1:0] edge_right [3];
  logic [EW-1:0] edge_down [3];
  logic [EW-1:0] edge_jump [3];
  logic [23:0]   z_right;
  logic [23:0]   z_down;
  logic [23:0]   z_jump;
  logic          jump_negative;
  logic          jump_down;

  assign jump_negative = (quarter == 2'd2);
  assign jump_down     = (quarter == 2'd1);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [EW-1:0] wide_a;
      logic [EW-1:0] wide_b;
      logic [EW-1:0] jump_step;
      wide_a        = {{(EW-16){current_a[i][15]}}, current_a[i]};
      wide_b        = {{(EW-16){current_b[i][15]}}, current_b[i]};
      jump_step     = jump_down ? wide_b << 4 : wide_a << 4;
      edge_right[i] = edge_block[i] + (wide_a << 2);
      edge_down[i]  = edge_row[i] + (wide_b << 2);
      edge_jump[i]  = edge_16[i] + (jump_step ^ {EW{jump_negative}}) + {{(EW-1){1'b0}}, jump_negative};
    end
  end

  logic [23:0] z_jump_step;

  assign z_jump_step = jump_down ? current_zy << 4 : current_zx << 4;
  assign z_right     = z_block + (current_zx << 2);
  assign z_down      = z_row + (current_zy << 2);
  assign z_jump      = z_16 + (z_jump_step ^ {24{jump_negative}}) + {23'd0, jump_negative};

  // CORNER CLASSIFICATION
  logic [2:0] corners_negative;
  logic [2:0] corners_inside;
  logic       corner_outside;
  logic       corner_full;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic [EW-1:0] corner_x;
      logic [EW-1:0] corner_y;
      logic [EW-1:0] corner_xy;
      corner_x  = edge_16[i] + {{(EW-20){current_a15[i][19]}}, current_a15[i]};
      corner_y  = edge_16[i] + {{(EW-20){current_b15[i][19]}}, current_b15[i]};
      corner_xy = edge_16[i] + {{(EW-21){current_ab15[i][20]}}, current_ab15[i]};
      corners_negative[i] = edge_16[i][EW-1] & corner_x[EW-1] & corner_y[EW-1] & corner_xy[EW-1];
      corners_inside[i]   = ~edge_16[i][EW-1] & ~corner_x[EW-1] & ~corner_y[EW-1] & ~corner_xy[EW-1];
    end
  end

  assign corner_outside = |corners_negative;
  assign corner_full    = &corners_inside;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      local_x       <= '0;
      local_y       <= '0;
      quarter       <= '0;
      class_outside <= 1'b0;
      class_full    <= 1'b0;
      space         <= SPACE_W'(FIFO_DEPTH);
      pop_q         <= 1'b0;
    end else begin
      pop_q <= block_pop;
      space <= space - SPACE_W'(block_valid) + SPACE_W'(pop_q);

      if (next_take) begin
        local_x       <= '0;
        local_y       <= '0;
        quarter       <= '0;
        class_outside <= 1'b0;
        class_full    <= next_full;
        if (next_none)
          state <= TOKEN;
        else if (next_full || next_block4)
          state <= WALK;
        else
          state <= COARSE;
      end else begin
        case (state)
          COARSE: begin
            class_outside <= corner_outside;
            class_full    <= corner_full;
            state         <= WALK;
          end
          WALK: begin
            if (jump16) begin
              local_x       <= '0;
              local_y       <= '0;
              quarter       <= quarter + 1'b1;
              class_outside <= 1'b0;
              class_full    <= current_full;
              state         <= current_full ? WALK : COARSE;
            end else if (record_done) begin
              state <= current_last ? TOKEN : IDLE;
            end else if (step_down) begin
              local_x <= '0;
              local_y <= local_y + 1'b1;
            end else if (step_right) begin
              local_x <= local_x + 1'b1;
            end
          end
          TOKEN: begin
            if (token_emit)
              state <= IDLE;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CURRENT RECORD REGISTERS
  // These load only from the next-record stage, which never loads on the same edge.
  logic record_clk;

  rast_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (next_take),
    .test_en (test_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk) begin
    current_last    <= next_last;
    current_full    <= next_full;
    current_block4  <= next_block4;
    current_block16 <= next_block16;
    current_tag     <= next_tag;
    current_index   <= next_index;
    current_a       <= next_a;
    current_b       <= next_b;
    current_a3      <= next_a3;
    current_b3      <= next_b3;
    current_a15     <= next_a15;
    current_b15     <= next_b15;
    current_ab15    <= next_ab15;
    current_z_low   <= next_z_low;
    current_zx      <= next_zx;
    current_zy      <= next_zy;
  end

  // POSITION REGISTERS
  always_ff @(posedge clk) begin
    if (next_take) begin
      edge_block <= next_origin;
      edge_row   <= next_origin;
      edge_16    <= next_origin;
      z_block    <= next_z;
      z_row      <= next_z;
      z_16       <= next_z;
      base_bx    <= next_bx;
      base_by    <= next_by;
    end else if (jump16) begin
      edge_block <= edge_jump;
      edge_row   <= edge_jump;
      edge_16    <= edge_jump;
      z_block    <= z_jump;
      z_row      <= z_jump;
      z_16       <= z_jump;
      base_bx    <= (quarter == 2'd2) ? 3'd0 : 3'd4;
      base_by    <= (quarter == 2'd0) ? 3'd0 : 3'd4;
    end else if (step_down) begin
      edge_block <= edge_down;
      edge_row   <= edge_down;
      z_block    <= z_down;
      z_row      <= z_down;
    end else if (step_right) begin
      edge_block <= edge_right;
      z_block    <= z_right;
    end
  end

  // BLOCK OUT
  assign block_valid = walk_emit | token_emit;
  assign block_end   = (state == TOKEN);
  assign block_full  = class_full;
  assign block_bx    = base_bx | {1'b0, local_x};
  assign block_by    = base_by | {1'b0, local_y};
  assign block_tag   = current_tag;
  assign block_index = current_index;
  assign block_edge  = edge_block;
  assign block_a     = current_a;
  assign block_b     = current_b;
  assign block_a3    = current_a3;
  assign block_b3    = current_b3;
  assign block_z     = z_block;
  assign block_z_low = current_z_low;
  assign block_zx    = current_zx;
  assign block_zy    = current_zy;

  assign busy = (state != IDLE) | (space != SPACE_W'(FIFO_DEPTH));

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (space <= SPACE_W'(FIFO_DEPTH))
        else $error("block FIFO space counter out of range");
    end
  end

endmodule
