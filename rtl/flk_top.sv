// ============================================================================
// flk_top.sv : Bansko-FLK block top level
// ============================================================================

module flk_top
  import flk_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   aclk,
  input  logic                   rx_ls_clk,
  input  logic                   tx_ls_clk,
  input  logic                   scan_clk,
  input  logic                   core_rst_n,
  input  logic                   aresetn,
  input  logic                   rx_rst_n,
  input  logic                   tx_rst_n,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  // Chains 0 to 2 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic [RX_W-1:0]        rx_symbols,

  input  logic [AXI_ADDR_W-1:0]  s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [AXI_ADDR_W-1:0]  s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  input  logic                   master_vsync,

  output logic [2*PIXEL_W-1:0]   pix0_data,
  output logic                   pix0_de,
  output logic                   pix0_hsync,
  output logic                   pix0_vsync,
  output logic                   pix0_valid,
  output logic [2*PIXEL_W-1:0]   pix1_data,
  output logic                   pix1_de,
  output logic                   pix1_hsync,
  output logic                   pix1_vsync,
  output logic                   pix1_valid,
  output logic [2*PIXEL_W-1:0]   pix2_data,
  output logic                   pix2_de,
  output logic                   pix2_hsync,
  output logic                   pix2_vsync,
  output logic                   pix2_valid,
  output logic [2*PIXEL_W-1:0]   pix3_data,
  output logic                   pix3_de,
  output logic                   pix3_hsync,
  output logic                   pix3_vsync,
  output logic                   pix3_valid,

  output logic [MVID_W-1:0]      dptx0_mvid,
  output logic [MVID_W-1:0]      dptx0_nvid,
  output logic [MVID_W-1:0]      dptx1_mvid,
  output logic [MVID_W-1:0]      dptx1_nvid,
  output logic [MVID_W-1:0]      dptx2_mvid,
  output logic [MVID_W-1:0]      dptx2_nvid,
  output logic [MVID_W-1:0]      dptx3_mvid,
  output logic [MVID_W-1:0]      dptx3_nvid
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic clk_core;
  logic clk_axi;
  logic clk_rx;
  logic clk_tx;

  flk_clock_mux u_cmux_core (
    .clk       (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_core)
  );

  flk_clock_mux u_cmux_aclk (
    .clk       (aclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_axi)
  );

  flk_clock_mux u_cmux_rx (
    .clk       (rx_ls_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_rx)
  );

  flk_clock_mux u_cmux_tx (
    .clk       (tx_ls_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_tx)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The FIFO spans two domains, so each side is also held while the other
  // domain's reset port is low. The core side of the register handshake is
  // held only while aresetn and core_rst_n are both low, because with either
  // alone it must finish its access without a change between aclk edges.
  logic core_reset_n;
  logic axi_reset_n;
  logic rx_reset_n;
  logic fifo_rx_reset_n;
  logic fifo_core_reset_n;
  logic axi_core_reset_n;

  flk_reset_sync u_rst_sync_core (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_reset_n)
  );

  flk_reset_sync u_rst_sync_aclk (
    .clk        (clk_axi),
    .rst_n      (aresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_reset_n)
  );

  flk_reset_sync u_rst_sync_rx (
    .clk        (clk_rx),
    .rst_n      (rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rx_reset_n)
  );

  flk_reset_sync u_rst_sync_fifo_rx (
    .clk        (clk_rx),
    .rst_n      (rx_rst_n && core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fifo_rx_reset_n)
  );

  flk_reset_sync u_rst_sync_fifo_core (
    .clk        (clk_core),
    .rst_n      (core_rst_n && rx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fifo_core_reset_n)
  );

  flk_reset_sync u_rst_sync_axi_core (
    .clk        (clk_core),
    .rst_n      (aresetn || core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_core_reset_n)
  );

  // Boundary stage of the partitions' core reset, kept out of the chains
  logic [STREAMS-1:0] rst_boundary_q;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rst_boundary_q <= '0;
    end else begin
      rst_boundary_q <= '1;
    end
  end

  // ==========================================================================
  // Link input and crossing
  // ==========================================================================
  logic              vcpt_arm_req;
  logic              vcpt_load_req;
  logic              core_ready;
  vcpt_t             vcpt_pending;
  vcpt_t             vcpt_active;
  logic              vcpt_arm_ack;
  logic              vcpt_load_ack;
  logic              mtp_locked;
  logic              framer_valid;
  logic [WORD_W-1:0] framer_data;
  logic [TAG_W-1:0]  framer_tag;
  logic              framer_overflow_toggle;
  logic              fifo_overflow_toggle;
  logic              fifo_read;
  logic              fifo_empty;
  logic              fifo_valid;
  logic [WORD_W-1:0] fifo_data;
  logic [TAG_W-1:0]  fifo_tag;

  flk_mtp_framer u_framer (
    .clk                   (clk_rx),
    .rst_n                 (rx_reset_n),
    .scan_en               (scan_en),
    .rx_symbols            (rx_symbols),
    .vcpt_arm_req          (vcpt_arm_req),
    .vcpt_load_req         (vcpt_load_req),
    .core_ready            (core_ready),
    .vcpt_pending          (vcpt_pending),
    .vcpt_active           (vcpt_active),
    .vcpt_arm_ack          (vcpt_arm_ack),
    .vcpt_load_ack         (vcpt_load_ack),
    .mtp_locked            (mtp_locked),
    .word_valid            (framer_valid),
    .word_data             (framer_data),
    .word_tag              (framer_tag),
    .queue_overflow_toggle (framer_overflow_toggle)
  );

  flk_xfifo u_xfifo (
    .scan_en            (scan_en),
    .wr_clk             (clk_rx),
    .wr_rst_n           (fifo_rx_reset_n),
    .wr_valid           (framer_valid),
    .wr_data            (framer_data),
    .wr_tag             (framer_tag),
    .wr_overflow_toggle (fifo_overflow_toggle),
    .rd_clk             (clk_core),
    .rd_rst_n           (fifo_core_reset_n),
    .rd_enable          (fifo_read),
    .rd_empty           (fifo_empty),
    .rd_valid           (fifo_valid),
    .rd_data            (fifo_data),
    .rd_tag             (fifo_tag)
  );

  logic [STREAMS-1:0]               in_valid;
  logic [STREAMS-1:0][IN_TAG_W-1:0] in_tag;
  logic [STREAMS-1:0][WORD_W-1:0]   in_data;

  flk_stream_dist u_dist (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .fifo_empty (fifo_empty),
    .fifo_read  (fifo_read),
    .fifo_valid (fifo_valid),
    .fifo_data  (fifo_data),
    .fifo_tag   (fifo_tag),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .in_data    (in_data)
  );

  // ==========================================================================
  // Reference timer and registers
  // ==========================================================================
  logic                                master_sel;
  logic                                vsync_lost;
  logic [REF_COUNT_W-1:0]              ref_period;
  logic [STREAMS-1:0]                  ref_strobe;
  logic [STREAMS-1:0][REF_COUNT_W-1:0] ref_count;

  // Only stream 0's frame start can be the reference
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STREAMS-1:0]                  sts_frame_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [STREAMS-1:0]                  sts_msa_valid;
  logic [STREAMS-1:0]                  sts_locked;
  logic [STREAMS-1:0]                  sts_out_of_window;
  logic [STREAMS-1:0][3:0]             sts_events;
  logic [STREAMS-1:0][FILL_W-1:0]      sts_fill;
  logic [STREAMS-1:0][15:0]            sts_phase_error;
  logic [STREAMS-1:0][MVID_W-1:0]      sts_mvid;
  logic [STREAMS-1:0][MVID_W-1:0]      sts_nvid;

  logic [STREAMS-1:0]                  cfg_enable;
  logic [STREAMS-1:0]                  cfg_lock_enable;
  logic [STREAMS-1:0]                  cfg_loop_open;
  logic [STREAMS-1:0][NCO_W-1:0]       cfg_nco_inc;
  logic [STREAMS-1:0][DEPTH_W-1:0]     cfg_depth_target;
  logic [STREAMS-1:0][3:0]             cfg_kp;
  logic [STREAMS-1:0][3:0]             cfg_ki;

  flk_ref_timer u_ref_timer (
    .clk                 (clk_core),
    .rst_n               (core_reset_n),
    .master_vsync        (master_vsync),
    .master_sel          (master_sel),
    .stream0_frame_start (sts_frame_start[0]),
    .ref_strobe          (ref_strobe),
    .ref_count           (ref_count),
    .ref_period          (ref_period),
    .vsync_lost          (vsync_lost)
  );

  flk_axi_regs u_regs (
    .aclk                   (clk_axi),
    .axi_rst_n              (axi_reset_n),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .core_clk               (clk_core),
    .core_rst_n             (core_reset_n),
    .access_rst_n           (axi_core_reset_n),
    .link_rst_n             (fifo_core_reset_n),
    .scan_en                (scan_en),
    .mtp_locked             (mtp_locked),
    .framer_overflow_toggle (framer_overflow_toggle),
    .fifo_overflow_toggle   (fifo_overflow_toggle),
    .vcpt_arm_ack           (vcpt_arm_ack),
    .vcpt_load_ack          (vcpt_load_ack),
    .vcpt_arm_req           (vcpt_arm_req),
    .vcpt_load_req          (vcpt_load_req),
    .core_ready             (core_ready),
    .vcpt_pending           (vcpt_pending),
    .vcpt_active            (vcpt_active),
    .master_sel             (master_sel),
    .vsync_lost             (vsync_lost),
    .ref_period             (ref_period),
    .sts_msa_valid          (sts_msa_valid),
    .sts_locked             (sts_locked),
    .sts_out_of_window      (sts_out_of_window),
    .sts_events             (sts_events),
    .sts_fill               (sts_fill),
    .sts_phase_error        (sts_phase_error),
    .sts_mvid               (sts_mvid),
    .sts_nvid               (sts_nvid),
    .cfg_enable             (cfg_enable),
    .cfg_lock_enable        (cfg_lock_enable),
    .cfg_loop_open          (cfg_loop_open),
    .cfg_nco_inc            (cfg_nco_inc),
    .cfg_depth_target       (cfg_depth_target),
    .cfg_kp                 (cfg_kp),
    .cfg_ki                 (cfg_ki)
  );

  // ==========================================================================
  // Stream partitions
  // ==========================================================================

  assign scan_out[TOP_CHAINS-1:0] = '0;

  flk_stream u_stream0 (
    .core_clk          (clk_core),
    .core_rst_n        (rst_boundary_q[0]),
    .tx_ls_clk         (clk_tx),
    .tx_rst_n          (tx_rst_n),
    .in_valid          (in_valid[0]),
    .in_tag            (in_tag[0]),
    .in_data           (in_data[0]),
    .ref_strobe        (ref_strobe[0]),
    .ref_count         (ref_count[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_lock_enable   (cfg_lock_enable[0]),
    .cfg_loop_open     (cfg_loop_open[0]),
    .cfg_nco_inc       (cfg_nco_inc[0]),
    .cfg_depth_target  (cfg_depth_target[0]),
    .cfg_kp            (cfg_kp[0]),
    .cfg_ki            (cfg_ki[0]),
    .sts_frame_start   (sts_frame_start[0]),
    .sts_msa_valid     (sts_msa_valid[0]),
    .sts_locked        (sts_locked[0]),
    .sts_out_of_window (sts_out_of_window[0]),
    .sts_events        (sts_events[0]),
    .sts_fill          (sts_fill[0]),
    .sts_phase_error   (sts_phase_error[0]),
    .sts_mvid          (sts_mvid[0]),
    .sts_nvid          (sts_nvid[0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[4:3]),
    .scan_out          (scan_out[4:3]),
    .pix_data          (pix0_data),
    .pix_de            (pix0_de),
    .pix_hsync         (pix0_hsync),
    .pix_vsync         (pix0_vsync),
    .pix_valid         (pix0_valid),
    .dptx_mvid         (dptx0_mvid),
    .dptx_nvid         (dptx0_nvid)
  );

  flk_stream u_stream1 (
    .core_clk          (clk_core),
    .core_rst_n        (rst_boundary_q[1]),
    .tx_ls_clk         (clk_tx),
    .tx_rst_n          (tx_rst_n),
    .in_valid          (in_valid[1]),
    .in_tag            (in_tag[1]),
    .in_data           (in_data[1]),
    .ref_strobe        (ref_strobe[1]),
    .ref_count         (ref_count[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_lock_enable   (cfg_lock_enable[1]),
    .cfg_loop_open     (cfg_loop_open[1]),
    .cfg_nco_inc       (cfg_nco_inc[1]),
    .cfg_depth_target  (cfg_depth_target[1]),
    .cfg_kp            (cfg_kp[1]),
    .cfg_ki            (cfg_ki[1]),
    .sts_frame_start   (sts_frame_start[1]),
    .sts_msa_valid     (sts_msa_valid[1]),
    .sts_locked        (sts_locked[1]),
    .sts_out_of_window (sts_out_of_window[1]),
    .sts_events        (sts_events[1]),
    .sts_fill          (sts_fill[1]),
    .sts_phase_error   (sts_phase_error[1]),
    .sts_mvid          (sts_mvid[1]),
    .sts_nvid          (sts_nvid[1]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[6:5]),
    .scan_out          (scan_out[6:5]),
    .pix_data          (pix1_data),
    .pix_de            (pix1_de),
    .pix_hsync         (pix1_hsync),
    .pix_vsync         (pix1_vsync),
    .pix_valid         (pix1_valid),
    .dptx_mvid         (dptx1_mvid),
    .dptx_nvid         (dptx1_nvid)
  );

  flk_stream u_stream2 (
    .core_clk          (clk_core),
    .core_rst_n        (rst_boundary_q[2]),
    .tx_ls_clk         (clk_tx),
    .tx_rst_n          (tx_rst_n),
    .in_valid          (in_valid[2]),
    .in_tag            (in_tag[2]),
    .in_data           (in_data[2]),
    .ref_strobe        (ref_strobe[2]),
    .ref_count         (ref_count[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_lock_enable   (cfg_lock_enable[2]),
    .cfg_loop_open     (cfg_loop_open[2]),
    .cfg_nco_inc       (cfg_nco_inc[2]),
    .cfg_depth_target  (cfg_depth_target[2]),
    .cfg_kp            (cfg_kp[2]),
    .cfg_ki            (cfg_ki[2]),
    .sts_frame_start   (sts_frame_start[2]),
    .sts_msa_valid     (sts_msa_valid[2]),
    .sts_locked        (sts_locked[2]),
    .sts_out_of_window (sts_out_of_window[2]),
    .sts_events        (sts_events[2]),
    .sts_fill          (sts_fill[2]),
    .sts_phase_error   (sts_phase_error[2]),
    .sts_mvid          (sts_mvid[2]),
    .sts_nvid          (sts_nvid[2]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8:7]),
    .scan_out          (scan_out[8:7]),
    .pix_data          (pix2_data),
    .pix_de            (pix2_de),
    .pix_hsync         (pix2_hsync),
    .pix_vsync         (pix2_vsync),
    .pix_valid         (pix2_valid),
    .dptx_mvid         (dptx2_mvid),
    .dptx_nvid         (dptx2_nvid)
  );

  flk_stream u_stream3 (
    .core_clk          (clk_core),
    .core_rst_n        (rst_boundary_q[3]),
    .tx_ls_clk         (clk_tx),
    .tx_rst_n          (tx_rst_n),
    .in_valid          (in_valid[3]),
    .in_tag            (in_tag[3]),
    .in_data           (in_data[3]),
    .ref_strobe        (ref_strobe[3]),
    .ref_count         (ref_count[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_lock_enable   (cfg_lock_enable[3]),
    .cfg_loop_open     (cfg_loop_open[3]),
    .cfg_nco_inc       (cfg_nco_inc[3]),
    .cfg_depth_target  (cfg_depth_target[3]),
    .cfg_kp            (cfg_kp[3]),
    .cfg_ki            (cfg_ki[3]),
    .sts_frame_start   (sts_frame_start[3]),
    .sts_msa_valid     (sts_msa_valid[3]),
    .sts_locked        (sts_locked[3]),
    .sts_out_of_window (sts_out_of_window[3]),
    .sts_events        (sts_events[3]),
    .sts_fill          (sts_fill[3]),
    .sts_phase_error   (sts_phase_error[3]),
    .sts_mvid          (sts_mvid[3]),
    .sts_nvid          (sts_nvid[3]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[10:9]),
    .scan_out          (scan_out[10:9]),
    .pix_data          (pix3_data),
    .pix_de            (pix3_de),
    .pix_hsync         (pix3_hsync),
    .pix_vsync         (pix3_vsync),
    .pix_valid         (pix3_valid),
    .dptx_mvid         (dptx3_mvid),
    .dptx_nvid         (dptx3_nvid)
  );

endmodule
