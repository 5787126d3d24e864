{
  "top": "flk_stream",
  "files": [
    "rtl/grade_150/flk_grade_pkg.sv",
    "rtl/flk_pkg.sv",
    "rtl/flk_sync.sv",
    "rtl/flk_reset_sync.sv",
    "rtl/flk_clock_gate.sv",
    "rtl/flk_sram_2p_512x32.sv",
    "rtl/flk_unpacker.sv",
    "rtl/flk_line_buffer.sv",
    "rtl/flk_clock_recovery.sv",
    "rtl/flk_regenerator.sv",
    "rtl/flk_output_stage.sv",
    "rtl/flk_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",  "period_ns": 6.6665, "target_ns": 6.6665},
    {"port": "tx_ls_clk", "period_ns": 14.814, "target_ns": 14.814}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "flk_tb",
    "files": [
      "rtl/flk_clock_mux.sv",
      "rtl/flk_sram_2p_256x32.sv",
      "rtl/flk_mtp_framer.sv",
      "rtl/flk_xfifo.sv",
      "rtl/flk_stream_dist.sv",
      "rtl/flk_ref_timer.sv",
      "rtl/flk_axi_regs.sv",
      "rtl/flk_top.sv",
      "build/bench/tb/flk_tb_pkg.sv",
      "build/bench/tb/flk_axi_master.sv",
      "build/bench/tb/flk_link_source.sv",
      "build/bench/tb/flk_mvid_monitor.sv",
      "build/bench/tb/flk_pixel_checker.sv",
      "build/bench/tb/flk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_stream0",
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
  "model": "model/flk_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flk_stream/config.mk", "sdc": ["constraints/flk_stream_150_flow.sdc"]},
  "goal": {"figure": "bench_pixel_rate_mpx_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
