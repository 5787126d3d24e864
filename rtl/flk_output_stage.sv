// ============================================================================
// flk_output_stage.sv : pixel port and Mvid measurement
// ============================================================================

module flk_output_stage
  import flk_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 tx_ls_clk,
  input  logic                 tx_rst_n,
  input  logic                 scan_mode,
  input  logic                 scan_en,

  input  logic                 out_valid,
  input  logic                 out_de,
  input  logic                 out_hsync,
  input  logic                 out_vsync,
  input  logic [2*PIXEL_W-1:0] rd_pixels,
  input  logic [NCO_W-1:0]     nco_inc,

  output logic [2*PIXEL_W-1:0] pix_data,
  output logic                 pix_de,
  output logic                 pix_hsync,
  output logic                 pix_vsync,
  output logic                 pix_valid,

  output logic [MVID_W-1:0]    dptx_mvid,
  output logic [MVID_W-1:0]    dptx_nvid
);

  // Enable count, so that the count of pixel times is MVID_W bits wide
  localparam int COUNT_W    = (PIXELS_PER_CYCLE == 2) ? MVID_W - 1 : MVID_W;
  localparam int PHASES     = 8;
  localparam int FINE_W     = COUNT_W + 3;
  localparam int MVID_SHIFT = (PIXELS_PER_CYCLE == 2) ? 4 : 5;
  localparam int TIMER_W    = 13;

  // ==========================================================================
  // Pixel port
  // ==========================================================================

  logic [LB_READ_LATENCY-1:0] valid_pipe_q;
  logic [LB_READ_LATENCY-1:0] de_pipe_q;
  logic [LB_READ_LATENCY-1:0] hsync_pipe_q;
  logic [LB_READ_LATENCY-1:0] vsync_pipe_q;

  logic late_valid;
  logic late_de;

  assign late_valid = valid_pipe_q[LB_READ_LATENCY-1];
  assign late_de    = de_pipe_q[LB_READ_LATENCY-1];

  // Pair timing, delayed to meet the line-buffer read data
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_pipe_q <= '0;
      de_pipe_q    <= '0;
      hsync_pipe_q <= '0;
      vsync_pipe_q <= '0;
    end else begin
      valid_pipe_q <= {valid_pipe_q[LB_READ_LATENCY-2:0], out_valid};
      de_pipe_q    <= {de_pipe_q[LB_READ_LATENCY-2:0], out_de};
      hsync_pipe_q <= {hsync_pipe_q[LB_READ_LATENCY-2:0], out_hsync};
      vsync_pipe_q <= {vsync_pipe_q[LB_READ_LATENCY-2:0], out_vsync};
    end
  end

  // Port registers, which hold between pairs
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_data  <= '0;
      pix_de    <= 1'b0;
      pix_hsync <= 1'b0;
      pix_vsync <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= late_valid;
      if (late_valid) begin
        pix_data  <= late_de ? rd_pixels : '0;
        pix_de    <= late_de;
        pix_hsync <= hsync_pipe_q[LB_READ_LATENCY-1];
        pix_vsync <= vsync_pipe_q[LB_READ_LATENCY-1];
      end
    end
  end

  // ==========================================================================
  // Pixel-time count on core_clk
  // ==========================================================================

  // This copy of the NCO phase adds the same increment as the clock
  // recovery from the same reset, so its carries are the pixel enables.
  // Counter j counts the crossings of phase (8 - j)/8. Each counter moves by
  // at most one a cycle, so each crosses safely in Gray code, and together
  // they give the pixel time to a quarter.
  logic [NCO_W-1:0]        phase_q;
  logic [NCO_W:0]          phase_sum;
  logic                    carry_q;
  logic [2:0]              top_before_q;
  logic [3:0]              top_after;
  logic [PHASES-1:0]       crossing;
  logic [COUNT_W-1:0]      count_q;
  logic [COUNT_W-1:0]      count_next;
  logic [COUNT_W-1:0]      count_gray_q;
  logic [2*(PHASES-1)-1:0] phase_gray_q;
  logic                    count_valid_q;

  assign phase_sum = {1'b0, phase_q} + {1'b0, nco_inc};
  assign top_after = {carry_q, phase_q[NCO_W-1:NCO_W-3]};

  // Crossings of the last addition, from registered phase tops
  always_comb begin
    crossing[0] = carry_q;
    for (int j = 1; j < PHASES; j++) begin
      crossing[j] = ((4'(top_before_q) < 4'(PHASES - j)) && (top_after >= 4'(PHASES - j)))
                 || (top_after >= 4'(2 * PHASES - j));
    end
  end

  assign count_next = count_q + COUNT_W'(crossing[0]);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_q       <= '0;
      carry_q       <= 1'b0;
      top_before_q  <= '0;
      count_q       <= '0;
      count_gray_q  <= '0;
      phase_gray_q  <= '0;
      count_valid_q <= 1'b0;
    end else begin
      phase_q       <= phase_sum[NCO_W-1:0];
      carry_q       <= phase_sum[NCO_W];
      top_before_q  <= phase_q[NCO_W-1:NCO_W-3];
      count_q       <= count_next;
      count_gray_q  <= count_next ^ (count_next >> 1);
      count_valid_q <= 1'b1;
      for (int j = 1; j < PHASES; j++) begin
        if (crossing[j]) begin
          phase_gray_q[2*j-2] <= !phase_gray_q[2*j-1];
          phase_gray_q[2*j-1] <= phase_gray_q[2*j-2];
        end
      end
    end
  end

  // ==========================================================================
  // Crossing to tx_ls_clk
  // ==========================================================================

  logic                    tx_reset_n;
  logic [COUNT_W-1:0]      count_gray_sync;
  logic [2*(PHASES-1)-1:0] phase_gray_sync;
  logic                    count_valid_sync;

  flk_reset_sync u_rst_sync_tx (
    .clk        (tx_ls_clk),
    .rst_n      (tx_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (tx_reset_n)
  );

  flk_sync #(.WIDTH(COUNT_W)) u_sync_count (
    .clk   (tx_ls_clk),
    .rst_n (tx_reset_n),
    .d     (count_gray_q),
    .q     (count_gray_sync)
  );

  flk_sync #(.WIDTH(2 * (PHASES - 1))) u_sync_phase (
    .clk   (tx_ls_clk),
    .rst_n (tx_reset_n),
    .d     (phase_gray_q),
    .q     (phase_gray_sync)
  );

  flk_sync u_sync_valid (
    .clk   (tx_ls_clk),
    .rst_n (tx_reset_n),
    .d     (count_valid_q),
    .q     (count_valid_sync)
  );

  // ==========================================================================
  // Samples on tx_ls_clk
  // ==========================================================================

  logic [TIMER_W-1:0]      timer_q;
  logic                    tick;
  logic                    tick_d1_q;
  logic                    tick_d2_q;
  logic                    pending_q;
  logic                    commit;
  logic [2:0]              samples_q;
  logic [COUNT_W-1:0]      sample_count_q;
  logic [2*(PHASES-1)-1:0] sample_phase_q;
  logic [FINE_W-1:0]       fine_q;

  assign tick = (timer_q == TIMER_W'(MVID_WINDOW_TX - 1));

  // A sample counts only while the valid flag stays high for two cycles
  // after it, because the flag and the count bits can resolve one cycle
  // apart when the core domain enters reset.
  assign commit = tick_d2_q && pending_q && count_valid_sync;

  always_ff @(posedge tx_ls_clk or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      timer_q        <= '0;
      tick_d1_q      <= 1'b0;
      tick_d2_q      <= 1'b0;
      pending_q      <= 1'b0;
      sample_count_q <= '0;
      sample_phase_q <= '0;
    end else begin
      timer_q   <= tick ? '0 : timer_q + TIMER_W'(1);
      tick_d1_q <= tick;
      tick_d2_q <= tick_d1_q;
      if (!count_valid_sync) begin
        pending_q <= 1'b0;
      end else if (tick) begin
        pending_q <= 1'b1;
      end
      if (tick) begin
        sample_count_q <= count_gray_sync;
        sample_phase_q <= phase_gray_sync;
      end
    end
  end

  // Fine count, in eighths of an enable
  logic [COUNT_W-1:0] count_binary;
  logic [4:0]         phase_offset;

  always_comb begin
    for (int i = 0; i < COUNT_W; i++) begin
      count_binary[i] = ^(sample_count_q >> i);
    end
  end

  // Counter j stands 0 or 1 ahead of the enable count, and -1 or 2 when
  // the bits resolved on different core edges.
  always_comb begin
    logic [1:0] ahead;
    phase_offset = '0;
    for (int j = 1; j < PHASES; j++) begin
      ahead = {sample_phase_q[2*j-1], sample_phase_q[2*j-1] ^ sample_phase_q[2*j-2]}
            - count_binary[1:0];
      phase_offset = phase_offset + {{3{ahead == 2'd3}}, ahead};
    end
  end

  always_ff @(posedge tx_ls_clk or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      fine_q <= '0;
    end else if (tick_d1_q) begin
      fine_q <= {count_binary, 3'b000} + {{(FINE_W - 5){phase_offset[4]}}, phase_offset};
    end
  end

  // ==========================================================================
  // Mvid and Nvid
  // ==========================================================================

  logic [3:0][FINE_W-1:0] history_q;
  logic [FINE_W-1:0]      span;
  logic                   history_clk;

  // Held open during reset, so that a two-state simulation also clears
  // the history registers.
  flk_clock_gate u_cg_history (
    .clk       (tx_ls_clk),
    .enable    (commit || !tx_reset_n),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      history_q <= '0;
    end else begin
      history_q <= {history_q[2:0], fine_q};
    end
  end

  assign span = fine_q - history_q[3] + FINE_W'(1 << (MVID_SHIFT - 1));

  always_ff @(posedge tx_ls_clk or negedge tx_reset_n) begin
    if (!tx_reset_n) begin
      samples_q <= '0;
      dptx_mvid <= '0;
      dptx_nvid <= '0;
    end else if (!count_valid_sync) begin
      samples_q <= '0;
      dptx_mvid <= '0;
      dptx_nvid <= '0;
    end else if (commit) begin
      if (samples_q != 3'(MVID_WINDOWS)) begin
        samples_q <= samples_q + 3'd1;
      end
      if (samples_q == 3'(MVID_WINDOWS)) begin
        dptx_mvid <= MVID_W'(span >> MVID_SHIFT);
        dptx_nvid <= MVID_W'(MVID_NVID);
      end
    end
  end

endmodule
