// Tile rasterizer top: bin feeder, writeback gather, register ring and eight slices.
module rast_top
  import rast_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic [8:0]           scan_in,
  output logic [8:0]           scan_out,

  // BIN FEEDER, AXI4 READ
  output logic                 fab_arvalid,
  input  logic                 fab_arready,
  output logic [3:0]           fab_arid,
  output logic [ADDR_W-1:0]    fab_araddr,
  output logic [7:0]           fab_arlen,
  output logic [2:0]           fab_arsize,
  output logic [1:0]           fab_arburst,
  output logic [3:0]           fab_arcache,
  output logic [2:0]           fab_arprot,
  input  logic                 fab_rvalid,
  output logic                 fab_rready,
  input  logic [3:0]           fab_rid,
  input  logic [255:0]         fab_rdata,
  input  logic [1:0]           fab_rresp,
  input  logic                 fab_rlast,

  // WRITEBACK, AXI4 WRITE
  output logic                 fab_awvalid,
  input  logic                 fab_awready,
  output logic [3:0]           fab_awid,
  output logic [ADDR_W-1:0]    fab_awaddr,
  output logic [7:0]           fab_awlen,
  output logic [2:0]           fab_awsize,
  output logic [1:0]           fab_awburst,
  output logic [3:0]           fab_awcache,
  output logic [2:0]           fab_awprot,
  output logic                 fab_wvalid,
  input  logic                 fab_wready,
  output logic [511:0]         fab_wdata,
  output logic [63:0]          fab_wstrb,
  output logic                 fab_wlast,
  input  logic                 fab_bvalid,
  output logic                 fab_bready,
  input  logic [3:0]           fab_bid,
  input  logic [1:0]           fab_bresp,

  // REGISTER RING
  input  logic                 ring_in_valid,
  input  logic [63:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [63:0]          ring_out_data,

  // SHADER LINK 0
  output logic                 sh0_q_valid,
  input  logic                 sh0_q_ready,
  output logic [SH_Q_W-1:0]    sh0_q_data,
  input  logic                 sh0_r_valid,
  output logic                 sh0_r_ready,
  input  logic [SH_R_W-1:0]    sh0_r_data,
  // SHADER LINK 1
  output logic                 sh1_q_valid,
  input  logic                 sh1_q_ready,
  output logic [SH_Q_W-1:0]    sh1_q_data,
  input  logic                 sh1_r_valid,
  output logic                 sh1_r_ready,
  input  logic [SH_R_W-1:0]    sh1_r_data,
  // SHADER LINK 2
  output logic                 sh2_q_valid,
  input  logic                 sh2_q_ready,
  output logic [SH_Q_W-1:0]    sh2_q_data,
  input  logic                 sh2_r_valid,
  output logic                 sh2_r_ready,
  input  logic [SH_R_W-1:0]    sh2_r_data,
  // SHADER LINK 3
  output logic                 sh3_q_valid,
  input  logic                 sh3_q_ready,
  output logic [SH_Q_W-1:0]    sh3_q_data,
  input  logic                 sh3_r_valid,
  output logic                 sh3_r_ready,
  input  logic [SH_R_W-1:0]    sh3_r_data,
  // SHADER LINK 4
  output logic                 sh4_q_valid,
  input  logic                 sh4_q_ready,
  output logic [SH_Q_W-1:0]    sh4_q_data,
  input  logic                 sh4_r_valid,
  output logic                 sh4_r_ready,
  input  logic [SH_R_W-1:0]    sh4_r_data,
  // SHADER LINK 5
  output logic                 sh5_q_valid,
  input  logic                 sh5_q_ready,
  output logic [SH_Q_W-1:0]    sh5_q_data,
  input  logic                 sh5_r_valid,
  output logic                 sh5_r_ready,
  input  logic [SH_R_W-1:0]    sh5_r_data,
  // SHADER LINK 6
  output logic                 sh6_q_valid,
  input  logic                 sh6_q_ready,
  output logic [SH_Q_W-1:0]    sh6_q_data,
  input  logic                 sh6_r_valid,
  output logic                 sh6_r_ready,
  input  logic [SH_R_W-1:0]    sh6_r_data,
  // SHADER LINK 7
  output logic                 sh7_q_valid,
  input  logic                 sh7_q_ready,
  output logic [SH_Q_W-1:0]    sh7_q_data,
  input  logic                 sh7_r_valid,
  output logic                 sh7_r_ready,
  input  logic [SH_R_W-1:0]    sh7_r_data
);

endmodule
