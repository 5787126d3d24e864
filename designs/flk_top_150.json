{
  "top": "flk_top",
  "files": [
    "build/grade_150/rtl/flk_pkg.sv",
    "build/grade_150/rtl/flk_sync.sv",
    "build/grade_150/rtl/flk_reset_sync.sv",
    "build/grade_150/rtl/flk_clock_gate.sv",
    "build/grade_150/rtl/flk_clock_mux.sv",
    "build/grade_150/rtl/flk_sram_2p_256x32.sv",
    "build/grade_150/rtl/flk_sram_2p_512x32.sv",
    "build/grade_150/rtl/flk_unpacker.sv",
    "build/grade_150/rtl/flk_line_buffer.sv",
    "build/grade_150/rtl/flk_clock_recovery.sv",
    "build/grade_150/rtl/flk_regenerator.sv",
    "build/grade_150/rtl/flk_output_stage.sv",
    "build/grade_150/rtl/flk_stream.sv",
    "build/grade_150/rtl/flk_mtp_framer.sv",
    "build/grade_150/rtl/flk_xfifo.sv",
    "build/grade_150/rtl/flk_stream_dist.sv",
    "build/grade_150/rtl/flk_ref_timer.sv",
    "build/grade_150/rtl/flk_axi_regs.sv",
    "build/grade_150/rtl/flk_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",  "period_ns": 6.6665, "target_ns": 6.6665},
    {"port": "aclk",      "period_ns": 13.333, "target_ns": 13.333},
    {"port": "rx_ls_clk", "period_ns": 14.814, "target_ns": 14.814},
    {"port": "tx_ls_clk", "period_ns": 14.814, "target_ns": 14.814},
    {"port": "scan_clk",  "period_ns": null,   "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn",  "active": "low", "sync": false},
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "flk_tb",
    "files": [
      "build/grade_150/tb/flk_tb_pkg.sv",
      "build/grade_150/tb/flk_axi_master.sv",
      "build/grade_150/tb/flk_link_source.sv",
      "build/grade_150/tb/flk_mvid_monitor.sv",
      "build/grade_150/tb/flk_pixel_checker.sv",
      "build/grade_150/tb/flk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=framelock_pin",
      "+test=framelock_stream0",
      "+test=bpc_table_change",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx_axi",
      "+test=reset_all_random",
      "+test=buffer_errors",
      "+test=vsync_loss",
      "+test=axi_order",
      "+test=mvid"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/grade_150/model/flk_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "flk_stream"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flk_top/config.mk", "sdc": ["constraints/flk_top_150_flow.sdc"]},
  "goal": {"figure": "bench_pixel_rate_mpx_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
