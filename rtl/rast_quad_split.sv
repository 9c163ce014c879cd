// Block FIFO and quad splitter that sends one covered quad per cycle.
module rast_quad_split
  import rast_pkg::*;
#(
  parameter int FIFO_PTR_W = 2          // block FIFO of 2**FIFO_PTR_W entries
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // TESTED BLOCK IN
  input  logic                   tested_valid,
  input  logic                   tested_end,
  input  logic [15:0]            tested_mask,
  input  logic [2:0]             tested_bx,
  input  logic [2:0]             tested_by,
  input  logic [BIN_TAG_W-1:0]   tested_tag,
  input  logic [REC_INDEX_W-1:0] tested_index,
  input  logic [23:0]            tested_z,
  input  logic [7:0]             tested_z_low,
  input  logic [23:0]            tested_zx,
  input  logic [23:0]            tested_zy,
  input  logic [23:0]            tested_zxy,
  output logic                   block_pop,

  // QUAD OUT
  input  logic                   advance,
  output logic                   quad_valid,
  output logic                   quad_end,
  output logic [BIN_TAG_W-1:0]   quad_tag,
  output logic [REC_INDEX_W-1:0] quad_index,
  output logic [QUAD_POS_W-1:0]  quad_pos,
  output logic [3:0]             quad_mask,
  output logic [23:0]            quad_z,           // depth [31:8] at the block origin
  output logic [23:0]            quad_offset,      // quad origin offset from the block origin
  output logic [7:0]             quad_z_low,
  output logic [23:0]            quad_zx,
  output logic [23:0]            quad_zy,
  output logic [23:0]            quad_zxy,

  output logic                   busy
);

  localparam int FIFO_DEPTH = 1 << FIFO_PTR_W;

  typedef struct packed {
    logic                   last_of_bin;
    logic [15:0]            mask;
    logic [2:0]             bx;
    logic [2:0]             by;
    logic [BIN_TAG_W-1:0]   tag;
    logic [REC_INDEX_W-1:0] index;
    logic [23:0]            z;
    logic [7:0]             z_low;
    logic [23:0]            zx;
    logic [23:0]            zy;
    logic [23:0]            zxy;
  } entry_t;

  // BLOCK FIFO
  entry_t              fifo [FIFO_DEPTH];
  logic [FIFO_PTR_W:0] write_ptr;
  logic [FIFO_PTR_W:0] read_ptr;
  entry_t              head;
  logic                head_valid;

  always_ff @(posedge clk) begin
    if (tested_valid) begin
      fifo[write_ptr[FIFO_PTR_W-1:0]] <= '{
        last_of_bin: tested_end,
        mask:        tested_mask,
        bx:          tested_bx,
        by:          tested_by,
        tag:         tested_tag,
        index:       tested_index,
        z:           tested_z,
        z_low:       tested_z_low,
        zx:          tested_zx,
        zy:          tested_zy,
        zxy:         tested_zxy
      };
    end
  end

  assign head       = fifo[read_ptr[FIFO_PTR_W-1:0]];
  assign head_valid = (write_ptr != read_ptr);

  // QUAD SELECTION
  // Quad q of the block has x offset q[0] and y offset q[1].
  logic [3:0] quad_masks [4];
  logic [3:0] quad_nonempty;
  logic [3:0] emitted;
  logic [3:0] remaining;
  logic [3:0] pick;
  logic [1:0] pick_index;
  logic       more;
  logic       produce;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      int origin;
      origin = 8 * (q / 2) + 2 * (q % 2);
      quad_masks[q] = {head.mask[origin + 5], head.mask[origin + 4],
                       head.mask[origin + 1], head.mask[origin]};
      quad_nonempty[q] = |quad_masks[q];
    end
  end

  assign remaining = quad_nonempty & ~emitted;
  assign pick      = remaining & (~remaining + 4'd1);
  assign more      = |(remaining & ~pick);

  always_comb begin
    pick_index = 2'd0;
    if (pick[1])
      pick_index = 2'd1;
    if (pick[2])
      pick_index = 2'd2;
    if (pick[3])
      pick_index = 2'd3;
  end

  // Blocks without a covered quad leave the FIFO without waiting for the output.
  assign produce   = head_valid & advance & (head.last_of_bin | (remaining != '0));
  assign block_pop = head_valid & (head.last_of_bin ? advance :
                                   (remaining == '0) | (advance & ~more));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      emitted   <= '0;
    end else begin
      if (tested_valid)
        write_ptr <= write_ptr + 1'b1;
      if (block_pop) begin
        read_ptr <= read_ptr + 1'b1;
        emitted  <= '0;
      end else if (produce) begin
        emitted <= emitted | pick;
      end
    end
  end

  // QUAD REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      quad_valid <= 1'b0;
    else if (advance)
      quad_valid <= produce;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      quad_end    <= head.last_of_bin;
      quad_tag    <= head.tag;
      quad_index  <= head.index;
      quad_pos    <= {head.by, pick_index[1], head.bx, pick_index[0]};
      quad_mask   <= head.last_of_bin ? 4'd0 : quad_masks[pick_index];
      quad_z      <= head.z;
      quad_z_low  <= head.z_low;
      quad_zx     <= head.zx;
      quad_zy     <= head.zy;
      quad_zxy    <= head.zxy;
      case (pick_index)
        2'd0:    quad_offset <= 24'd0;
        2'd1:    quad_offset <= head.zx << 1;
        2'd2:    quad_offset <= head.zy << 1;
        default: quad_offset <= head.zxy << 1;
      endcase
    end
  end

  assign busy = head_valid | quad_valid;

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_key == 32'hA5C3_A5C3) begin
      assert (!(tested_valid && (write_ptr - read_ptr) == (FIFO_PTR_W+1)'(FIFO_DEPTH)))
        else $error("block FIFO overflow");
    end
  end

endmodule
