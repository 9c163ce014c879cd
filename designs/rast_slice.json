{
  "top": "rast_slice",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_back_ctrl.sv",
    "rtl/rast_blend_channel.sv",
    "rtl/rast_blend.sv",
    "rtl/rast_rf_2p_128x64.sv",
    "rtl/rast_early_depth.sv",
    "rtl/rast_queue.sv",
    "rtl/rast_scoreboard.sv",
    "rtl/rast_skid.sv",
    "rtl/rast_writeback.sv",
    "rtl/rast_back.sv",
    "rtl/rast_bin_queue.sv",
    "rtl/rast_depth_interp.sv",
    "rtl/rast_edge_coarse.sv",
    "rtl/rast_edge_fine.sv",
    "rtl/rast_quad_split.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_record_setup.sv",
    "rtl/rast_sram_1rw_64x256.sv",
    "rtl/rast_record_store.sv",
    "rtl/rast_front.sv",
    "rtl/rast_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/rast_cfg_crossing.sv",
      "rtl/rast_event_spine.sv",
      "rtl/rast_feeder.sv",
      "rtl/rast_frame_ctrl.sv",
      "rtl/rast_wb_row.sv",
      "rtl/rast_gather_head.sv",
      "rtl/rast_rec_spine.sv",
      "rtl/rast_sync2.sv",
      "rtl/rast_reset_sync.sv",
      "rtl/rast_reset_tree.sv",
      "rtl/rast_ring_node.sv",
      "rtl/rast_wb_stage.sv",
      "rtl/rast_top.sv",
      "tb/rast_tb_pkg.sv",
      "tb/rast_tb_memory.sv",
      "tb/rast_tb_ring.sv",
      "tb/rast_tb_shader.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +seeds=2",
      "+test=hazard",
      "+test=directed",
      "+test=frames",
      "+test=store",
      "+test=functions",
      "+test=errors",
      "+test=reset",
      "+test=reset_sweep",
      "+test=return_burst",
      "+test=write_stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/rast_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
