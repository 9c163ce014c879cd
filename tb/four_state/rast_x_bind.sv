// CORE DOMAIN
bind rast_top rast_x_monitor #(
  .WIDTH (22),
  .NAMES ({"fab_arvalid fab_rready fab_awvalid fab_wvalid fab_wlast fab_bready ",
           "sh0_q_valid sh0_r_ready sh1_q_valid sh1_r_ready sh2_q_valid sh2_r_ready sh3_q_valid sh3_r_ready ",
           "sh4_q_valid sh4_r_ready sh5_q_valid sh5_r_ready sh6_q_valid sh6_r_ready sh7_q_valid sh7_r_ready"})
) x_core (
  .clk     (clk),
  .rst_n   (rst_n),
  .outputs ({fab_arvalid, fab_rready, fab_awvalid, fab_wvalid, fab_wlast, fab_bready,
             sh0_q_valid, sh0_r_ready, sh1_q_valid, sh1_r_ready, sh2_q_valid, sh2_r_ready, sh3_q_valid, sh3_r_ready,
             sh4_q_valid, sh4_r_ready, sh5_q_valid, sh5_r_ready, sh6_q_valid, sh6_r_ready, sh7_q_valid, sh7_r_ready})
);

// RING DOMAIN
bind rast_top rast_x_monitor #(
  .WIDTH (1),
  .NAMES ("ring_out_valid")
) x_ring (
  .clk     (ring_clk),
  .rst_n   (ring_rst_n),
  .outputs (ring_out_valid)
);

// SLICES
bind rast_slice rast_x_monitor #(
  .WIDTH (7),
  .NAMES ("bin_credit rec_credit wb_req wb_valid wb_last sh_q_valid sh_r_ready")
) x_slice (
  .clk     (clk),
  .rst_n   (rst_n),
  .outputs ({bin_credit, rec_credit, wb_req, wb_valid, wb_last, sh_q_valid, sh_r_ready})
);
