// ============================================================================
// flk_regenerator.sv : output timing and framelock controller
// ============================================================================

module flk_regenerator
  import flk_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  input  logic                   pix_enable,

  // Bit 0 of every horizontal value is 0 in a valid MSA, and only the top
  // of the increment is needed to convert the phase error.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [NCO_W-1:0]       nco_inc,

  input  logic                   msa_valid,
  input  logic [15:0]            msa_htotal,
  input  logic [15:0]            msa_vtotal,
  input  logic [15:0]            msa_hstart,
  input  logic [15:0]            msa_vstart,
  input  logic [14:0]            msa_hsw,
  input  logic                   msa_hpol,
  input  logic [14:0]            msa_vsw,
  input  logic                   msa_vpol,
  input  logic [15:0]            msa_hwidth,
  input  logic [15:0]            msa_vheight,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   msa_change,

  input  logic                   frame_ready,
  input  logic [FILL_W-1:0]      fill,
  input  logic                   realign,

  input  logic                   cfg_enable,
  input  logic                   cfg_lock_enable,
  input  logic [DEPTH_W-1:0]     cfg_depth_target,

  input  logic                   ref_strobe,
  input  logic [REF_COUNT_W-1:0] ref_count,

  output logic                   rd_enable,
  output logic                   rd_line_first,
  output logic                   rd_frame_first,
  output logic                   restart,
  output logic                   fill_sample,
  output logic [DEPTH_W-1:0]     depth_target,

  output logic                   out_valid,
  output logic                   out_de,
  output logic                   out_hsync,
  output logic                   out_vsync,
  output logic                   frame_start,

  output logic                   locked,
  output logic                   out_of_window,
  output logic [15:0]            phase_error
);

  localparam int HP_W = 15;
  localparam int V_W  = 16;

  // ==========================================================================
  // Timing constants
  // ==========================================================================

  // Horizontal values are even, so the counter runs in pixel pairs. Each
  // event is decoded one position early against a precomputed value, which
  // keeps the counter compares off the incrementer. These values follow the
  // MSA one cycle late, which is safe because a timing change stops the
  // output and no restart comes before the next frame start is written.
  logic [HP_W-1:0] htotal_p;
  logic [HP_W-1:0] hstart_p;
  logic [HP_W-1:0] hwidth_p;
  logic [HP_W-1:0] hsw_p;

  assign htotal_p = msa_htotal[15:1];
  assign hstart_p = msa_hstart[15:1];
  assign hwidth_p = msa_hwidth[15:1];
  assign hsw_p    = {1'b0, msa_hsw[14:1]};

  logic [HP_W-1:0] h_start_q;
  logic [HP_W-1:0] h_start_m1_q;
  logic [HP_W-1:0] h_end_m1_q;
  logic [HP_W-1:0] h_sync_m1_q;
  logic [HP_W-1:0] h_last_m1_q;
  logic            h_zero_de_q;
  logic            h_zero_sync_q;
  logic            h_zero_last_q;
  logic            h_start_zero_q;
  logic            h_start_sync_q;
  logic            h_start_last_q;

  logic [V_W-1:0]  v_start_q;
  logic [V_W-1:0]  v_start_m1_q;
  logic [V_W-1:0]  v_end_m1_q;
  logic [V_W-1:0]  v_sync_m1_q;
  logic [V_W-1:0]  v_last_m1_q;
  logic            v_zero_de_q;
  logic            v_zero_sync_q;
  logic            v_zero_last_q;
  logic            v_start_zero_q;
  logic            v_start_sync_q;
  logic            v_start_last_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      h_start_q      <= '0;
      h_start_m1_q   <= '0;
      h_end_m1_q     <= '0;
      h_sync_m1_q    <= '0;
      h_last_m1_q    <= '0;
      h_zero_de_q    <= 1'b0;
      h_zero_sync_q  <= 1'b0;
      h_zero_last_q  <= 1'b0;
      h_start_zero_q <= 1'b0;
      h_start_sync_q <= 1'b0;
      h_start_last_q <= 1'b0;
      v_start_q      <= '0;
      v_start_m1_q   <= '0;
      v_end_m1_q     <= '0;
      v_sync_m1_q    <= '0;
      v_last_m1_q    <= '0;
      v_zero_de_q    <= 1'b0;
      v_zero_sync_q  <= 1'b0;
      v_zero_last_q  <= 1'b0;
      v_start_zero_q <= 1'b0;
      v_start_sync_q <= 1'b0;
      v_start_last_q <= 1'b0;
    end else begin
      h_start_q      <= hstart_p;
      h_start_m1_q   <= hstart_p - HP_W'(1);
      h_end_m1_q     <= hstart_p + hwidth_p - HP_W'(1);
      h_sync_m1_q    <= hsw_p - HP_W'(1);
      h_last_m1_q    <= htotal_p - HP_W'(2);
      h_zero_de_q    <= (hstart_p == '0) && (hwidth_p != '0);
      h_zero_sync_q  <= (hsw_p != '0);
      h_zero_last_q  <= (htotal_p == HP_W'(1));
      h_start_zero_q <= (hstart_p == '0);
      h_start_sync_q <= (hstart_p < hsw_p);
      h_start_last_q <= (hstart_p == htotal_p - HP_W'(1));
      v_start_q      <= msa_vstart;
      v_start_m1_q   <= msa_vstart - V_W'(1);
      v_end_m1_q     <= msa_vstart + msa_vheight - V_W'(1);
      v_sync_m1_q    <= V_W'(msa_vsw) - V_W'(1);
      v_last_m1_q    <= msa_vtotal - V_W'(2);
      v_zero_de_q    <= (msa_vstart == '0) && (msa_vheight != '0);
      v_zero_sync_q  <= (msa_vsw != '0);
      v_zero_last_q  <= (msa_vtotal == V_W'(1));
      v_start_zero_q <= (msa_vstart == '0);
      v_start_sync_q <= (msa_vstart < V_W'(msa_vsw));
      v_start_last_q <= (msa_vstart == msa_vtotal - V_W'(1));
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic running_q;
  logic realign_pending_q;
  logic restart_q;

  logic h_last_q;
  logic v_last_q;
  logic h_zero_q;
  logic v_zero_q;
  logic h_de_q;
  logic v_de_q;
  logic h_first_q;
  logic v_first_q;
  logic h_sync_q;
  logic v_sync_q;

  logic stop_now;
  logic stop_frame;
  logic start;
  logic advance;
  logic step;
  logic line_wrap;

  // Timing changes, a disabled stream and a lost MSA stop the output at
  // once. A realignment waits for the last pair of the frame.
  assign stop_now   = msa_change || !cfg_enable || !msa_valid;
  assign advance    = pix_enable && running_q && !stop_now;
  assign stop_frame = advance && realign_pending_q && h_last_q && v_last_q;

  // The output starts at the first active pair of a frame, whose position
  // is preloaded while the regenerator waits.
  assign start     = pix_enable && !running_q && !stop_now && frame_ready;
  assign step      = advance || start;
  assign line_wrap = step && h_last_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      running_q         <= 1'b0;
      realign_pending_q <= 1'b0;
      restart_q         <= 1'b0;
    end else begin
      if (running_q) begin
        running_q <= !(stop_now || stop_frame);
      end else begin
        running_q <= start;
      end
      if (!running_q || stop_frame) begin
        realign_pending_q <= 1'b0;
      end else if (realign) begin
        realign_pending_q <= 1'b1;
      end
      restart_q <= stop_now || stop_frame;
    end
  end

  assign restart = restart_q;

  // ==========================================================================
  // Horizontal and vertical counters
  // ==========================================================================

  logic [HP_W-1:0] h_pair_q;
  logic [V_W-1:0]  v_line_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      h_pair_q  <= '0;
      h_last_q  <= 1'b0;
      h_zero_q  <= 1'b0;
      h_de_q    <= 1'b0;
      h_first_q <= 1'b0;
      h_sync_q  <= 1'b0;
    end else if (!running_q && !start) begin
      h_pair_q  <= h_start_q;
      h_last_q  <= h_start_last_q;
      h_zero_q  <= h_start_zero_q;
      h_de_q    <= 1'b1;
      h_first_q <= 1'b1;
      h_sync_q  <= h_start_sync_q;
    end else if (step && h_last_q) begin
      h_pair_q  <= '0;
      h_last_q  <= h_zero_last_q;
      h_zero_q  <= 1'b1;
      h_de_q    <= h_zero_de_q;
      h_first_q <= h_start_zero_q && h_zero_de_q;
      h_sync_q  <= h_zero_sync_q;
    end else if (step) begin
      h_pair_q  <= h_pair_q + HP_W'(1);
      h_last_q  <= (h_pair_q == h_last_m1_q);
      h_zero_q  <= 1'b0;
      h_first_q <= (h_pair_q == h_start_m1_q);
      if (h_pair_q == h_end_m1_q) begin
        h_de_q <= 1'b0;
      end else if (h_pair_q == h_start_m1_q) begin
        h_de_q <= 1'b1;
      end
      if (h_pair_q == h_sync_m1_q) begin
        h_sync_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      v_line_q  <= '0;
      v_last_q  <= 1'b0;
      v_zero_q  <= 1'b0;
      v_de_q    <= 1'b0;
      v_first_q <= 1'b0;
      v_sync_q  <= 1'b0;
    end else if (!running_q && !start) begin
      v_line_q  <= v_start_q;
      v_last_q  <= v_start_last_q;
      v_zero_q  <= v_start_zero_q;
      v_de_q    <= 1'b1;
      v_first_q <= 1'b1;
      v_sync_q  <= v_start_sync_q;
    end else if (line_wrap && v_last_q) begin
      v_line_q  <= '0;
      v_last_q  <= v_zero_last_q;
      v_zero_q  <= 1'b1;
      v_de_q    <= v_zero_de_q;
      v_first_q <= v_start_zero_q && v_zero_de_q;
      v_sync_q  <= v_zero_sync_q;
    end else if (line_wrap) begin
      v_line_q  <= v_line_q + V_W'(1);
      v_last_q  <= (v_line_q == v_last_m1_q);
      v_zero_q  <= 1'b0;
      v_first_q <= (v_line_q == v_start_m1_q);
      if (v_line_q == v_end_m1_q) begin
        v_de_q <= 1'b0;
      end else if (v_line_q == v_start_m1_q) begin
        v_de_q <= 1'b1;
      end
      if (v_line_q == v_sync_m1_q) begin
        v_sync_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pair outputs
  // ==========================================================================

  assign out_valid      = step;
  assign out_de         = h_de_q && v_de_q;
  assign out_hsync      = !(h_sync_q ^ msa_hpol);
  assign out_vsync      = !(v_sync_q ^ msa_vpol);
  assign rd_enable      = step && h_de_q && v_de_q;
  assign rd_line_first  = h_first_q && v_de_q;
  assign rd_frame_first = h_first_q && v_de_q && v_first_q;
  assign fill_sample    = rd_enable && h_first_q;
  assign frame_start    = step && h_zero_q && v_zero_q;

  // ==========================================================================
  // Reference period
  // ==========================================================================

  logic [REF_COUNT_W-1:0] ref_count_prev_q;
  logic [REF_COUNT_W-1:0] ref_period_q;
  logic                   ref_seen_q;
  logic                   ref_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ref_count_prev_q <= '0;
      ref_period_q     <= '0;
      ref_seen_q       <= 1'b0;
      ref_valid_q      <= 1'b0;
    end else begin
      ref_count_prev_q <= ref_count;
      if (ref_strobe) begin
        ref_period_q <= ref_count_prev_q;
        ref_seen_q   <= 1'b1;
        ref_valid_q  <= ref_seen_q;
      end
    end
  end

  // ==========================================================================
  // Phase measurement
  // ==========================================================================

  localparam int ERR_W     = REF_COUNT_W + 1;
  localparam int CLIP_W    = 13;
  localparam int MULT_BITS = 16;
  localparam int ACC_W     = CLIP_W + MULT_BITS + 1;
  localparam int PX_SHIFT  = 17 - PIXELS_PER_CYCLE;
  localparam int PX_W      = ACC_W - PX_SHIFT;
  localparam int REQ_W     = PX_W + 2;

  localparam logic signed [ERR_W-1:0] CLIP_MAX  = ERR_W'((1 << (CLIP_W - 1)) - 1);
  localparam logic signed [ERR_W-1:0] PHASE_MAX = ERR_W'(32767);

  logic                     measure_q1;
  logic                     measure_q2;
  logic [REF_COUNT_W-1:0]   lag_q;
  logic [REF_COUNT_W-1:0]   period_q;
  logic                     is_lead_q;
  logic signed [CLIP_W-1:0] error_clip_q;
  logic signed [ERR_W-1:0]  error_cycles;

  // A lag of more than half the reference period is a lead of P - L.
  assign error_cycles = is_lead_q ? ($signed({1'b0, lag_q}) - $signed({1'b0, period_q}))
                                  : $signed({1'b0, lag_q});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      measure_q1   <= 1'b0;
      measure_q2   <= 1'b0;
      lag_q        <= '0;
      period_q     <= '0;
      is_lead_q    <= 1'b0;
      error_clip_q <= '0;
      phase_error  <= '0;
    end else begin
      measure_q1 <= frame_start && ref_valid_q;
      measure_q2 <= measure_q1;
      if (frame_start) begin
        lag_q    <= ref_count;
        period_q <= ref_period_q;
      end
      if (measure_q1) begin
        is_lead_q <= (lag_q > (period_q >> 1));
      end
      if (measure_q2) begin
        if (error_cycles > PHASE_MAX) begin
          phase_error <= 16'h7FFF;
        end else if (error_cycles < -PHASE_MAX) begin
          phase_error <= 16'h8001;
        end else begin
          phase_error <= error_cycles[15:0];
        end
        if (error_cycles > CLIP_MAX) begin
          error_clip_q <= CLIP_MAX[CLIP_W-1:0];
        end else if (error_cycles < -CLIP_MAX) begin
          error_clip_q <= -CLIP_MAX[CLIP_W-1:0];
        end else begin
          error_clip_q <= error_cycles[CLIP_W-1:0];
        end
      end
    end
  end

  // ==========================================================================
  // Conversion to pixel times
  // ==========================================================================

  // error_px = error x PIXELS_PER_CYCLE x inc / 2^40, by shift and add over
  // the top 16 bits of the increment, one bit a cycle.
  logic                    mult_busy_q;
  logic [3:0]              mult_step_q;
  logic [MULT_BITS-1:0]    mult_inc_q;
  logic signed [ACC_W-1:0] mult_acc_q;
  logic                    decide_q;
  logic signed [ACC_W-1:0] mult_acc_next;
  logic signed [ACC_W-1:0] rounded;
  logic signed [PX_W-1:0]  error_px;

  assign mult_acc_next = (mult_acc_q <<< 1)
                       + (mult_inc_q[MULT_BITS-1] ? ACC_W'(error_clip_q) : ACC_W'(0));
  assign rounded       = mult_acc_q + ACC_W'(1 << (PX_SHIFT - 1));
  assign error_px      = PX_W'(rounded >>> PX_SHIFT);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mult_busy_q <= 1'b0;
      mult_step_q <= '0;
      mult_inc_q  <= '0;
      mult_acc_q  <= '0;
      decide_q    <= 1'b0;
    end else begin
      decide_q <= mult_busy_q && (mult_step_q == 4'd15);
      if (measure_q2) begin
        mult_busy_q <= 1'b1;
        mult_step_q <= '0;
        mult_inc_q  <= nco_inc[NCO_W-1:NCO_W-MULT_BITS];
        mult_acc_q  <= '0;
      end else if (mult_busy_q) begin
        mult_step_q <= mult_step_q + 4'd1;
        mult_inc_q  <= {mult_inc_q[MULT_BITS-2:0], 1'b0};
        mult_acc_q  <= mult_acc_next;
        if (mult_step_q == 4'd15) begin
          mult_busy_q <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Depth target and lock
  // ==========================================================================

  // The window is judged on the depth that would cancel the error, taken
  // from the fill at the last output line start rather than the target,
  // because the fill still lags a target that has just moved.
  logic [FILL_W-1:0]       line_fill_q;
  logic [1:0]              lock_count_q;
  logic signed [REQ_W-1:0] required;
  logic [DEPTH_W-1:0]      nudged;
  logic signed [PX_W-1:0]  nudge;
  logic                    in_window;
  logic                    in_tolerance;
  logic                    in_hold;

  assign required     = $signed(REQ_W'(line_fill_q)) - REQ_W'(error_px);
  assign in_window    = (required >= REQ_W'(DEPTH_MIN)) && (required <= REQ_W'(DEPTH_MAX));
  assign in_tolerance = (error_px <= PX_W'(LOCK_TOLERANCE)) && (error_px >= -PX_W'(LOCK_TOLERANCE));

  // Once locked, a frame is allowed twice the tolerance, because the
  // synchronizer of master_vsync and the enable's cycle each move a single
  // reading by up to one core cycle, which is about two pixel times.
  assign in_hold      = (error_px <= PX_W'(LOCK_HOLD)) && (error_px >= -PX_W'(LOCK_HOLD));

  always_comb begin
    if (error_px > PX_W'(NUDGE_MAX)) begin
      nudge = PX_W'(NUDGE_MAX);
    end else if (error_px < -PX_W'(NUDGE_MAX)) begin
      nudge = -PX_W'(NUDGE_MAX);
    end else begin
      nudge = error_px;
    end
  end

  // A lagging frame start needs a shallower buffer.
  logic signed [REQ_W-1:0] moved;

  assign moved = $signed(REQ_W'(depth_target)) - REQ_W'(nudge);

  always_comb begin
    if (moved > REQ_W'(DEPTH_MAX)) begin
      nudged = DEPTH_W'(DEPTH_MAX);
    end else if (moved < REQ_W'(DEPTH_MIN)) begin
      nudged = DEPTH_W'(DEPTH_MIN);
    end else begin
      nudged = DEPTH_W'(moved);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_fill_q   <= '0;
      depth_target  <= '0;
      out_of_window <= 1'b0;
    end else begin
      if (fill_sample) begin
        line_fill_q <= fill;
      end
      if (!cfg_lock_enable) begin
        depth_target  <= cfg_depth_target;
        out_of_window <= 1'b0;
      end else if (decide_q) begin
        depth_target  <= in_window ? nudged : cfg_depth_target;
        out_of_window <= !in_window;
      end else if (out_of_window) begin
        depth_target <= cfg_depth_target;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lock_count_q <= '0;
      locked       <= 1'b0;
    end else if (!cfg_lock_enable || restart_q) begin
      lock_count_q <= '0;
      locked       <= 1'b0;
    end else if (decide_q && in_window && locked && in_hold) begin
      locked <= 1'b1;
    end else if (decide_q && in_window && in_tolerance) begin
      if (lock_count_q != 2'(LOCK_FRAMES)) begin
        lock_count_q <= lock_count_q + 2'd1;
      end
      locked <= (lock_count_q >= 2'(LOCK_FRAMES - 1));
    end else if (decide_q) begin
      lock_count_q <= '0;
      locked       <= 1'b0;
    end
  end

endmodule
