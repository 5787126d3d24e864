// ============================================================================
// flk_clock_recovery.sv : pixel-clock NCO with Mvid/Nvid divider and PI loop
// ============================================================================

module flk_clock_recovery
  import flk_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic               msa_valid,
  input  logic [MVID_W-1:0]  msa_mvid,
  input  logic [MVID_W-1:0]  msa_nvid,

  input  logic               cfg_loop_open,
  input  logic [NCO_W-1:0]   cfg_nco_inc,
  input  logic [3:0]         cfg_kp,
  input  logic [3:0]         cfg_ki,

  input  logic [FILL_W-1:0]  fill,
  input  logic [DEPTH_W-1:0] depth_target,
  input  logic               fill_sample,
  input  logic               wr_valid,
  input  logic               rd_enable,

  output logic               pix_enable,
  output logic [NCO_W-1:0]   nco_inc
);

  localparam int REMAINDER_W     = MVID_W + 7;
  localparam int DIV_STEPS       = NCO_W;
  localparam int STEP_W          = 6;
  localparam int WINDOW_W        = 7;
  localparam int GAP_W           = 6;
  localparam int SPAN_W          = WINDOW_W + 1;
  localparam int SPAN            = (1 << WINDOW_W) + (1 << GAP_W);
  localparam int SUM_W           = FILL_W + WINDOW_W;
  localparam int ERROR_W         = FILL_W + 1;
  localparam int PROPORTIONAL_W  = ERROR_W + 32;
  localparam int INTEGRAL_STEP_W = ERROR_W + 24;
  localparam int INTEGRAL_W      = NCO_W - 4;
  localparam int HALF_W          = NCO_W / 2;

  localparam logic [NCO_W-1:0] FULL_SCALE = {NCO_W{1'b1}};

  // ==========================================================================
  // Nominal increment divider
  // ==========================================================================

  // inc_nominal = floor(Mvid * NUM * 2^40 / (Nvid * DEN)), one quotient bit
  // per cycle. A ratio of one or more, Nvid = 0 included, saturates.
  logic                   div_busy_q;
  logic [STEP_W-1:0]      div_step_q;
  logic [MVID_W-1:0]      div_mvid_q;
  logic [MVID_W-1:0]      div_nvid_q;
  logic [REMAINDER_W-1:0] remainder_q;
  logic [REMAINDER_W-1:0] divisor_q;
  logic [NCO_W-1:0]       quotient_q;
  logic                   saturate_q;
  logic [NCO_W-1:0]       nominal_q;
  logic                   nominal_valid_q;

  logic                   div_start;
  logic [REMAINDER_W-1:0] remainder_double;
  logic [REMAINDER_W:0]   remainder_trial;

  assign div_start = msa_valid
                  && !div_busy_q
                  && (!nominal_valid_q || (msa_mvid != div_mvid_q) || (msa_nvid != div_nvid_q));

  assign remainder_double = {remainder_q[REMAINDER_W-2:0], 1'b0};
  assign remainder_trial  = {1'b0, remainder_double} - {1'b0, divisor_q};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      div_busy_q      <= 1'b0;
      div_step_q      <= '0;
      div_mvid_q      <= '0;
      div_nvid_q      <= '0;
      remainder_q     <= '0;
      divisor_q       <= '0;
      quotient_q      <= '0;
      saturate_q      <= 1'b0;
      nominal_q       <= '0;
      nominal_valid_q <= 1'b0;
    end else if (div_start) begin
      div_busy_q <= 1'b1;
      div_step_q <= '0;
      div_mvid_q <= msa_mvid;
      div_nvid_q <= msa_nvid;
    end else if (div_busy_q) begin
      div_step_q <= div_step_q + STEP_W'(1);
      if (div_step_q == STEP_W'(0)) begin
        remainder_q <= REMAINDER_W'(div_mvid_q) * REMAINDER_W'(NCO_RATE_NUM);
        divisor_q   <= REMAINDER_W'(div_nvid_q) * REMAINDER_W'(NCO_RATE_DEN);
      end else if (div_step_q == STEP_W'(1)) begin
        saturate_q <= (remainder_q >= divisor_q);
      end else if (div_step_q <= STEP_W'(DIV_STEPS + 1)) begin
        quotient_q <= {quotient_q[NCO_W-2:0], !remainder_trial[REMAINDER_W]};
        if (!remainder_trial[REMAINDER_W]) begin
          remainder_q <= remainder_trial[REMAINDER_W-1:0];
        end else begin
          remainder_q <= remainder_double;
        end
      end else begin
        div_busy_q      <= 1'b0;
        nominal_q       <= saturate_q ? FULL_SCALE : quotient_q;
        nominal_valid_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Fill mean
  // ==========================================================================

  // The error is taken from the mean fill over the 2^WINDOW_W cycles from an
  // output line start, because the fill at the line start moves with where
  // it falls in the stream's burst of each MTP. The mean holds only while
  // both sides of the buffer stay in their lines, so the error of the
  // line-start fill stays in use where the output leaves its line within
  // the window or the writes pause for 2^GAP_W cycles up to that long after
  // it.
  logic [GAP_W-1:0]   write_gap_q;
  logic               write_idle;
  logic               window_open_q;
  logic [SPAN_W-1:0]  window_count_q;
  logic [SUM_W-1:0]   window_sum_q;
  logic               window_broken_q;
  logic               window_done_q;
  logic               window_summing;
  logic               window_last;
  logic [FILL_W-1:0]  window_mean;

  assign write_idle     = (write_gap_q == '1);
  assign window_summing = (window_count_q < SPAN_W'(1 << WINDOW_W));
  assign window_last    = (window_count_q == SPAN_W'(SPAN - 1));

  // Mean in whole pixels, halves upward
  assign window_mean    = FILL_W'((window_sum_q + SUM_W'(1 << (WINDOW_W - 1))) >> WINDOW_W);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_gap_q <= '0;
    end else if (wr_valid) begin
      write_gap_q <= '0;
    end else if (!write_idle) begin
      write_gap_q <= write_gap_q + GAP_W'(1);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_open_q   <= 1'b0;
      window_count_q  <= '0;
      window_sum_q    <= '0;
      window_broken_q <= 1'b0;
      window_done_q   <= 1'b0;
    end else begin
      window_done_q <= window_open_q && window_last;
      if (window_open_q) begin
        window_open_q  <= !window_last;
        window_count_q <= window_count_q + SPAN_W'(1);
        if (window_summing) begin
          window_sum_q <= window_sum_q + SUM_W'(fill);
        end
        if (write_idle || (window_summing && pix_enable && !rd_enable)) begin
          window_broken_q <= 1'b1;
        end
      end else if (fill_sample) begin
        window_open_q   <= 1'b1;
        window_count_q  <= SPAN_W'(1);
        window_sum_q    <= SUM_W'(fill);
        window_broken_q <= write_idle;
      end
    end
  end

  // ==========================================================================
  // PI correction
  // ==========================================================================

  logic signed [ERROR_W-1:0]         error_q;
  logic                              sample_q1;
  logic                              sample_q2;
  logic                              sample_q3;
  logic signed [INTEGRAL_W:0]        proportional_q;
  logic signed [INTEGRAL_STEP_W-1:0] integral_step_q;
  logic signed [INTEGRAL_W:0]        integral_sum_q;
  logic signed [INTEGRAL_W-1:0]      integral_q;

  logic signed [ERROR_W-1:0]         error_next;
  logic signed [PROPORTIONAL_W-1:0]  proportional_next;
  logic signed [INTEGRAL_STEP_W-1:0] integral_step_next;
  logic signed [INTEGRAL_W-1:0]      limit;
  logic                              loop_hold;

  // Error and gain shifts. The line-start fill's error is taken at the line
  // start, and the mean's replaces it at the end of a window that holds.
  assign error_next         = $signed({1'b0, window_done_q ? window_mean : fill})
                            - $signed(ERROR_W'(depth_target));
  assign proportional_next  = PROPORTIONAL_W'(error_q) <<< (6'd32 - {2'b00, cfg_kp});
  assign integral_step_next = INTEGRAL_STEP_W'(error_q) <<< (5'd24 - {1'b0, cfg_ki});

  // Limit of 1/64 of the nominal value
  assign limit     = $signed({2'b00, nominal_q[NCO_W-1:6]});
  assign loop_hold = cfg_loop_open || !nominal_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_q         <= '0;
      sample_q1       <= 1'b0;
      sample_q2       <= 1'b0;
      sample_q3       <= 1'b0;
      proportional_q  <= '0;
      integral_step_q <= '0;
      integral_sum_q  <= '0;
      integral_q      <= '0;
    end else begin
      sample_q1 <= window_done_q;
      sample_q2 <= sample_q1;
      sample_q3 <= sample_q2;
      if ((fill_sample && !window_open_q) || (window_done_q && !window_broken_q)) begin
        error_q <= error_next;
      end
      if (loop_hold) begin
        proportional_q <= '0;
      end else if (sample_q1) begin
        // The proportional term can exceed the correction's range, so it
        // is held to the limit here
        if (proportional_next > PROPORTIONAL_W'(limit)) begin
          proportional_q <= (INTEGRAL_W + 1)'(limit);
        end else if (proportional_next < -PROPORTIONAL_W'(limit)) begin
          proportional_q <= -(INTEGRAL_W + 1)'(limit);
        end else begin
          proportional_q <= proportional_next[INTEGRAL_W:0];
        end
      end
      if (sample_q1) begin
        integral_step_q <= integral_step_next;
      end
      if (sample_q2) begin
        integral_sum_q <= (INTEGRAL_W + 1)'(integral_q) + (INTEGRAL_W + 1)'(integral_step_q);
      end
      if (loop_hold) begin
        integral_q <= '0;
      end else if (sample_q3) begin
        if (integral_sum_q > (INTEGRAL_W + 1)'(limit)) begin
          integral_q <= limit;
        end else if (integral_sum_q < -(INTEGRAL_W + 1)'(limit)) begin
          integral_q <= -limit;
        end else begin
          integral_q <= integral_sum_q[INTEGRAL_W-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Increment in use
  // ==========================================================================

  // Clamping the correction to the limit equals clamping the sum to the
  // nominal value plus or minus the limit. These stages run every cycle, so
  // a new nominal value or correction reaches the increment three cycles on.
  logic signed [INTEGRAL_W:0] correction_q;
  logic signed [INTEGRAL_W:0] clamped_q;
  logic [NCO_W-1:0]           closed_q;
  logic [NCO_W:0]             closed_sum;

  assign closed_sum = {1'b0, nominal_q} + (NCO_W + 1)'(clamped_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      correction_q <= '0;
      clamped_q    <= '0;
      closed_q     <= '0;
      nco_inc      <= '0;
    end else begin
      correction_q <= proportional_q + (INTEGRAL_W + 1)'(integral_q);
      if (correction_q > (INTEGRAL_W + 1)'(limit)) begin
        clamped_q <= (INTEGRAL_W + 1)'(limit);
      end else if (correction_q < -(INTEGRAL_W + 1)'(limit)) begin
        clamped_q <= -(INTEGRAL_W + 1)'(limit);
      end else begin
        clamped_q <= correction_q;
      end
      closed_q <= closed_sum[NCO_W] ? FULL_SCALE : closed_sum[NCO_W-1:0];
      nco_inc  <= cfg_loop_open ? cfg_nco_inc : closed_q;
    end
  end

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================

  // The 40-bit add closes in one cycle. The upper half is summed for both
  // carries so that the lower carry only drives the final select.
  logic [NCO_W-1:0] phase_q;
  logic [HALF_W:0]  sum_low;
  logic [HALF_W:0]  sum_high_0;
  logic [HALF_W:0]  sum_high_1;
  logic [HALF_W:0]  sum_high;

  assign sum_low    = {1'b0, phase_q[HALF_W-1:0]} + {1'b0, nco_inc[HALF_W-1:0]};
  assign sum_high_0 = {1'b0, phase_q[NCO_W-1:HALF_W]} + {1'b0, nco_inc[NCO_W-1:HALF_W]};
  assign sum_high_1 = {1'b0, phase_q[NCO_W-1:HALF_W]}
                    + {1'b0, nco_inc[NCO_W-1:HALF_W]}
                    + (HALF_W + 1)'(1);
  assign sum_high   = sum_low[HALF_W] ? sum_high_1 : sum_high_0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase_q    <= '0;
      pix_enable <= 1'b0;
    end else begin
      phase_q    <= {sum_high[HALF_W-1:0], sum_low[HALF_W-1:0]};
      pix_enable <= sum_high[HALF_W];
    end
  end

endmodule
