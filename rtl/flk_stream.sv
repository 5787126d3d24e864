// ============================================================================
// flk_stream.sv : stream partition, one per downstream port
// ============================================================================

module flk_stream
  import flk_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     tx_ls_clk,
  input  logic                     tx_rst_n,

  input  logic                     in_valid,
  input  logic [IN_TAG_W-1:0]      in_tag,
  input  logic [WORD_W-1:0]        in_data,

  input  logic                     ref_strobe,
  input  logic [REF_COUNT_W-1:0]   ref_count,

  input  logic                     cfg_enable,
  input  logic                     cfg_lock_enable,
  input  logic                     cfg_loop_open,
  input  logic [NCO_W-1:0]         cfg_nco_inc,
  input  logic [DEPTH_W-1:0]       cfg_depth_target,
  input  logic [3:0]               cfg_kp,
  input  logic [3:0]               cfg_ki,

  output logic                     sts_frame_start,
  output logic                     sts_msa_valid,
  output logic                     sts_locked,
  output logic                     sts_out_of_window,
  output logic [3:0]               sts_events,
  output logic [FILL_W-1:0]        sts_fill,
  output logic [15:0]              sts_phase_error,
  output logic [MVID_W-1:0]        sts_mvid,
  output logic [MVID_W-1:0]        sts_nvid,

  input  logic                     scan_mode,
  input  logic                     scan_en,
  // Chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [STREAM_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STREAM_CHAINS-1:0] scan_out,

  output logic [2*PIXEL_W-1:0]     pix_data,
  output logic                     pix_de,
  output logic                     pix_hsync,
  output logic                     pix_vsync,
  output logic                     pix_valid,

  output logic [MVID_W-1:0]        dptx_mvid,
  output logic [MVID_W-1:0]        dptx_nvid
);

  assign scan_out = '0;

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // This flop is the last stage of the top's core reset synchronizer and
  // stays out of the scan chains. scan_mode bypasses it so that a shift
  // never resets the partition.
  logic rst_boundary_q;
  logic partition_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rst_boundary_q <= 1'b0;
    end else begin
      rst_boundary_q <= 1'b1;
    end
  end

  assign partition_rst_n = scan_mode ? core_rst_n : rst_boundary_q;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                   in_valid_q;
  logic [IN_TAG_W-1:0]    in_tag_q;
  logic [WORD_W-1:0]      in_data_q;
  logic                   ref_strobe_q;
  logic [REF_COUNT_W-1:0] ref_count_q;
  logic                   cfg_enable_q;
  logic                   cfg_lock_enable_q;
  logic                   cfg_loop_open_q;
  logic [NCO_W-1:0]       cfg_nco_inc_q;
  logic [DEPTH_W-1:0]     cfg_depth_target_q;
  logic [3:0]             cfg_kp_q;
  logic [3:0]             cfg_ki_q;

  always_ff @(posedge core_clk or negedge partition_rst_n) begin
    if (!partition_rst_n) begin
      in_valid_q         <= 1'b0;
      in_tag_q           <= '0;
      in_data_q          <= '0;
      ref_strobe_q       <= 1'b0;
      ref_count_q        <= '0;
      cfg_enable_q       <= 1'b0;
      cfg_lock_enable_q  <= 1'b0;
      cfg_loop_open_q    <= 1'b0;
      cfg_nco_inc_q      <= '0;
      cfg_depth_target_q <= '0;
      cfg_kp_q           <= '0;
      cfg_ki_q           <= '0;
    end else begin
      in_valid_q         <= in_valid;
      in_tag_q           <= in_tag;
      in_data_q          <= in_data;
      ref_strobe_q       <= ref_strobe;
      ref_count_q        <= ref_count;
      cfg_enable_q       <= cfg_enable;
      cfg_lock_enable_q  <= cfg_lock_enable;
      cfg_loop_open_q    <= cfg_loop_open;
      cfg_nco_inc_q      <= cfg_nco_inc;
      cfg_depth_target_q <= cfg_depth_target;
      cfg_kp_q           <= cfg_kp;
      cfg_ki_q           <= cfg_ki;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================

  // Unpacker to line buffer
  logic                   wr_valid;
  logic [2*PIXEL_W-1:0]   wr_pixels;
  logic                   wr_line_start;
  logic                   wr_frame_start;
  logic                   wr_line_lost;
  logic                   queue_overflow;

  // Captured MSA
  logic                   msa_valid;
  logic [MVID_W-1:0]      msa_mvid;
  logic [MVID_W-1:0]      msa_nvid;
  logic [15:0]            msa_htotal;
  logic [15:0]            msa_vtotal;
  logic [15:0]            msa_hstart;
  logic [15:0]            msa_vstart;
  logic [14:0]            msa_hsw;
  logic                   msa_hpol;
  logic [14:0]            msa_vsw;
  logic                   msa_vpol;
  logic [15:0]            msa_hwidth;
  logic [15:0]            msa_vheight;
  logic                   msa_change;

  // Line buffer
  logic [2*PIXEL_W-1:0]   rd_pixels;
  logic [FILL_W-1:0]      fill;
  logic                   frame_ready;
  logic                   lb_overflow;
  logic                   lb_underflow;
  logic                   realign;

  // Clock recovery
  logic                   pix_enable;
  logic [NCO_W-1:0]       nco_inc;

  // Regenerator
  logic                   rd_enable;
  logic                   rd_line_first;
  logic                   rd_frame_first;
  logic                   restart;
  logic                   fill_sample;
  logic [DEPTH_W-1:0]     depth_target;
  logic                   out_valid;
  logic                   out_de;
  logic                   out_hsync;
  logic                   out_vsync;
  logic                   frame_start;
  logic                   locked;
  logic                   out_of_window;
  logic [15:0]            phase_error;

  flk_unpacker u_unpacker (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .scan_en        (scan_en),
    .in_valid       (in_valid_q),
    .in_tag         (in_tag_q),
    .in_data        (in_data_q),
    .cfg_enable     (cfg_enable_q),
    .wr_valid       (wr_valid),
    .wr_pixels      (wr_pixels),
    .wr_line_start  (wr_line_start),
    .wr_frame_start (wr_frame_start),
    .wr_line_lost   (wr_line_lost),
    .msa_valid      (msa_valid),
    .msa_mvid       (msa_mvid),
    .msa_nvid       (msa_nvid),
    .msa_htotal     (msa_htotal),
    .msa_vtotal     (msa_vtotal),
    .msa_hstart     (msa_hstart),
    .msa_vstart     (msa_vstart),
    .msa_hsw        (msa_hsw),
    .msa_hpol       (msa_hpol),
    .msa_vsw        (msa_vsw),
    .msa_vpol       (msa_vpol),
    .msa_hwidth     (msa_hwidth),
    .msa_vheight    (msa_vheight),
    .msa_change     (msa_change),
    .queue_overflow (queue_overflow)
  );

  flk_clock_recovery u_clock_recovery (
    .core_clk      (core_clk),
    .core_rst_n    (partition_rst_n),
    .msa_valid     (msa_valid),
    .msa_mvid      (msa_mvid),
    .msa_nvid      (msa_nvid),
    .cfg_loop_open (cfg_loop_open_q),
    .cfg_nco_inc   (cfg_nco_inc_q),
    .cfg_kp        (cfg_kp_q),
    .cfg_ki        (cfg_ki_q),
    .fill          (fill),
    .depth_target  (depth_target),
    .fill_sample   (fill_sample),
    .wr_valid      (wr_valid),
    .rd_enable     (rd_enable),
    .pix_enable    (pix_enable),
    .nco_inc       (nco_inc)
  );

  flk_line_buffer u_line_buffer (
    .core_clk       (core_clk),
    .core_rst_n     (partition_rst_n),
    .wr_valid       (wr_valid),
    .wr_pixels      (wr_pixels),
    .wr_line_start  (wr_line_start),
    .wr_frame_start (wr_frame_start),
    .wr_line_lost   (wr_line_lost),
    .rd_enable      (rd_enable),
    .rd_line_first  (rd_line_first),
    .rd_frame_first (rd_frame_first),
    .rd_pixels      (rd_pixels),
    .depth_target   (depth_target),
    .restart        (restart),
    .fill           (fill),
    .frame_ready    (frame_ready),
    .overflow       (lb_overflow),
    .underflow      (lb_underflow),
    .realign        (realign)
  );

  flk_regenerator u_regenerator (
    .core_clk         (core_clk),
    .core_rst_n       (partition_rst_n),
    .pix_enable       (pix_enable),
    .nco_inc          (nco_inc),
    .msa_valid        (msa_valid),
    .msa_htotal       (msa_htotal),
    .msa_vtotal       (msa_vtotal),
    .msa_hstart       (msa_hstart),
    .msa_vstart       (msa_vstart),
    .msa_hsw          (msa_hsw),
    .msa_hpol         (msa_hpol),
    .msa_vsw          (msa_vsw),
    .msa_vpol         (msa_vpol),
    .msa_hwidth       (msa_hwidth),
    .msa_vheight      (msa_vheight),
    .msa_change       (msa_change),
    .frame_ready      (frame_ready),
    .fill             (fill),
    .realign          (realign),
    .cfg_enable       (cfg_enable_q),
    .cfg_lock_enable  (cfg_lock_enable_q),
    .cfg_depth_target (cfg_depth_target_q),
    .ref_strobe       (ref_strobe_q),
    .ref_count        (ref_count_q),
    .rd_enable        (rd_enable),
    .rd_line_first    (rd_line_first),
    .rd_frame_first   (rd_frame_first),
    .restart          (restart),
    .fill_sample      (fill_sample),
    .depth_target     (depth_target),
    .out_valid        (out_valid),
    .out_de           (out_de),
    .out_hsync        (out_hsync),
    .out_vsync        (out_vsync),
    .frame_start      (frame_start),
    .locked           (locked),
    .out_of_window    (out_of_window),
    .phase_error      (phase_error)
  );

  flk_output_stage u_output_stage (
    .core_clk   (core_clk),
    .core_rst_n (partition_rst_n),
    .tx_ls_clk  (tx_ls_clk),
    .tx_rst_n   (tx_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_de     (out_de),
    .out_hsync  (out_hsync),
    .out_vsync  (out_vsync),
    .rd_pixels  (rd_pixels),
    .nco_inc    (nco_inc),
    .pix_data   (pix_data),
    .pix_de     (pix_de),
    .pix_hsync  (pix_hsync),
    .pix_vsync  (pix_vsync),
    .pix_valid  (pix_valid),
    .dptx_mvid  (dptx_mvid),
    .dptx_nvid  (dptx_nvid)
  );

  // ==========================================================================
  // Status registers
  // ==========================================================================

  always_ff @(posedge core_clk or negedge partition_rst_n) begin
    if (!partition_rst_n) begin
      sts_frame_start   <= 1'b0;
      sts_msa_valid     <= 1'b0;
      sts_locked        <= 1'b0;
      sts_out_of_window <= 1'b0;
      sts_events        <= '0;
      sts_fill          <= '0;
      sts_phase_error   <= '0;
      sts_mvid          <= '0;
      sts_nvid          <= '0;
    end else begin
      sts_frame_start   <= frame_start;
      sts_msa_valid     <= msa_valid;
      sts_locked        <= locked;
      sts_out_of_window <= out_of_window;
      sts_events        <= {realign, queue_overflow, lb_underflow, lb_overflow};
      if (fill_sample) begin
        sts_fill <= fill;
      end
      sts_phase_error   <= phase_error;
      sts_mvid          <= msa_mvid;
      sts_nvid          <= msa_nvid;
    end
  end

endmodule
