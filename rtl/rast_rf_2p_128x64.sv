// Depth or color bank: one 128-word by 64-bit register file, one read and one masked write port.
module rast_rf_2p_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

  // Assertions wait until two reset edges in a row load this key, since flops and the reset start arbitrary.
  logic [31:0] check_key;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_key <= {check_key[15:0], 16'hA5C3};
  end

  // A read and a write of one word on one edge return undefined data in the macro.
  // Enables that are still unknown before reset are not judged.
  always_ff @(posedge clk) begin
    if (check_key == 32'hA5C3_A5C3 && read === 1'b1 && write === 1'b1)
      assert (raddr != waddr)
        else $error("bank read and write of word %0d on one edge", raddr);
  end

endmodule
