{
  "top": "flk_stream",
  "files": [
    "build/grade_150/rtl/flk_pkg.sv",
    "build/grade_150/rtl/flk_sync.sv",
    "build/grade_150/rtl/flk_reset_sync.sv",
    "build/grade_150/rtl/flk_clock_gate.sv",
    "build/grade_150/rtl/flk_sram_2p_512x32.sv",
    "build/grade_150/rtl/flk_unpacker.sv",
    "build/grade_150/rtl/flk_line_buffer.sv",
    "build/grade_150/rtl/flk_clock_recovery.sv",
    "build/grade_150/rtl/flk_regenerator.sv",
    "build/grade_150/rtl/flk_output_stage.sv",
    "build/grade_150/rtl/flk_stream.sv"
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
      "build/grade_150/rtl/flk_clock_mux.sv",
      "build/grade_150/rtl/flk_sram_2p_256x32.sv",
      "build/grade_150/rtl/flk_mtp_framer.sv",
      "build/grade_150/rtl/flk_xfifo.sv",
      "build/grade_150/rtl/flk_stream_dist.sv",
      "build/grade_150/rtl/flk_ref_timer.sv",
      "build/grade_150/rtl/flk_axi_regs.sv",
      "build/grade_150/rtl/flk_top.sv",
      "build/grade_150/tb/flk_tb_pkg.sv",
      "build/grade_150/tb/flk_axi_master.sv",
      "build/grade_150/tb/flk_link_source.sv",
      "build/grade_150/tb/flk_mvid_monitor.sv",
      "build/grade_150/tb/flk_pixel_checker.sv",
      "build/grade_150/tb/flk_tb.sv"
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
  "model": "build/grade_150/model/flk_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flk_stream/config.mk", "sdc": ["constraints/flk_stream_150_flow.sdc"]},
  "goal": {"figure": "bench_pixel_rate_mpx_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
