// ============================================================================
// flk_ref_timer.sv : reference frame timer and strobe broadcast
// ============================================================================

module flk_ref_timer
  import flk_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                master_vsync,
  input  logic                                master_sel,
  input  logic                                stream0_frame_start,

  output logic [STREAMS-1:0]                  ref_strobe,
  output logic [STREAMS-1:0][REF_COUNT_W-1:0] ref_count,
  output logic [REF_COUNT_W-1:0]              ref_period,
  output logic                                vsync_lost
);

  // ==========================================================================
  // Reference frame start
  // ==========================================================================
  logic vsync_sync;
  logic vsync_prev_q;
  logic frame_start_q;
  logic select_q;
  logic select_change;
  logic frame_event;

  flk_sync u_sync_vsync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (master_vsync),
    .q     (vsync_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_prev_q  <= 1'b0;
      frame_start_q <= 1'b0;
      select_q      <= 1'b0;
    end else begin
      vsync_prev_q  <= vsync_sync;
      frame_start_q <= stream0_frame_start;
      select_q      <= master_sel;
    end
  end

  assign select_change = (select_q != master_sel);
  assign frame_event   = select_q ? frame_start_q : (vsync_sync && !vsync_prev_q);

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Each count is kept as two halves, and the carry into the upper half is
  // registered one cycle ahead, to keep the 24-bit increments short.
  localparam int HALF_W = REF_COUNT_W / 2;

  localparam logic [HALF_W-1:0] HALF_FULL = '1;
  localparam logic [HALF_W-1:0] HALF_NEAR = HALF_FULL - HALF_W'(1);

  typedef struct packed {
    logic [HALF_W-1:0] high;
    logic [HALF_W-1:0] low;
    logic              carry;
  } split_count_t;

  function automatic split_count_t count_up(input split_count_t count);
    split_count_t next;
    next.low   = count.low + HALF_W'(1);
    next.high  = count.carry ? count.high + HALF_W'(1) : count.high;
    next.carry = (count.low == HALF_NEAR);
    return next;
  endfunction

  function automatic split_count_t count_load(input logic [REF_COUNT_W-1:0] value);
    split_count_t next;
    next.low   = value[HALF_W-1:0];
    next.high  = value[REF_COUNT_W-1:HALF_W];
    next.carry = (value[HALF_W-1:0] == HALF_FULL);
    return next;
  endfunction

  // ==========================================================================
  // Period measurement
  // ==========================================================================
  // since_q reads k in the k-th cycle after a frame start. phase_q runs the
  // same count but wraps at the end point, so it keeps the phase of the last
  // frame start when they stop.
  split_count_t           since_q;
  split_count_t           phase_q;
  logic                   seen_q;
  logic                   wrapped_q;
  logic                   lost_q;
  logic                   taken_q;
  logic [REF_COUNT_W-1:0] period_q;
  logic [REF_COUNT_W-1:0] end_point_q;
  logic [REF_COUNT_W-1:0] lead_point_q;
  logic [REF_COUNT_W-1:0] since_value;
  logic [REF_COUNT_W-1:0] phase_value;
  logic                   since_wrap;
  logic                   phase_end;
  logic                   half_point;
  logic                   measured;
  logic                   period_taken;

  assign since_value  = {since_q.high, since_q.low};
  assign phase_value  = {phase_q.high, phase_q.low};
  assign since_wrap   = since_q.carry && (since_q.high == HALF_FULL);
  assign phase_end    = (phase_value == end_point_q);
  assign half_point   = (phase_value == {1'b0, period_q[REF_COUNT_W-1:1]});
  assign measured     = (period_q != '0);

  // The first edge after a loss spans several periods, so it gives no
  // period
  assign period_taken = !select_change && frame_event && seen_q && !lost_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q   <= '0;
      phase_q   <= '0;
      seen_q    <= 1'b0;
      wrapped_q <= 1'b0;
      lost_q    <= 1'b0;
      taken_q   <= 1'b0;
      period_q  <= '0;
    end else if (select_change) begin
      seen_q    <= 1'b0;
      wrapped_q <= 1'b0;
      lost_q    <= 1'b0;
      taken_q   <= 1'b0;
      period_q  <= '0;
    end else if (frame_event) begin
      since_q   <= count_load(REF_COUNT_W'(1));
      phase_q   <= count_load(REF_COUNT_W'(1));
      seen_q    <= 1'b1;
      wrapped_q <= 1'b0;
      lost_q    <= 1'b0;
      taken_q   <= period_taken;
      if (period_taken) begin
        period_q <= since_value;
      end
    end else begin
      since_q <= count_up(since_q);
      taken_q <= 1'b0;
      if (phase_end) begin
        phase_q   <= count_load(REF_COUNT_W'(1));
        wrapped_q <= measured;
      end else begin
        phase_q <= count_up(phase_q);
      end

      // A gap longer than the count holds gives no period
      if (since_wrap) begin
        seen_q <= 1'b0;
      end

      // No frame start for 1.5 periods
      if (measured && wrapped_q && half_point) begin
        lost_q <= 1'b1;
      end
    end
  end

  // The lead point is used a whole period after the end point changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_point_q <= '0;
    end else begin
      lead_point_q <= end_point_q - REF_COUNT_W'(REF_LEAD);
    end
  end

  assign ref_period = period_q;
  assign vsync_lost = lost_q;

  // ==========================================================================
  // Mean period
  // ==========================================================================
  // One period is counted in whole cycles, and its error would add up over
  // every frame of a loss. The strobes without an edge are therefore spaced
  // by the mean of the last REF_AVERAGE periods, with REF_FRACTION_W
  // fraction bits. The mean is taken over blocks of 1, 2, 4 and so on up to
  // REF_AVERAGE periods, so that it is ready early and each division is a
  // shift. A block never replaces a mean of more periods than it holds.
  // A period more than REF_STEP cycles off the mean is left out, and a
  // second one in a row starts the mean again from itself. One edge that
  // comes back at another phase must not move the mean.
  localparam int AVERAGE_W = REF_COUNT_W + REF_FRACTION_W;
  localparam int BLOCK_W   = REF_FRACTION_W + 1;

  localparam logic signed [REF_COUNT_W:0] STEP_LIMIT = (REF_COUNT_W + 1)'(REF_STEP);

  logic [AVERAGE_W-1:0]        average_q;
  logic [AVERAGE_W-1:0]        span_q;
  logic [AVERAGE_W-1:0]        span_sum_q;
  logic [BLOCK_W-1:0]          block_q;
  logic [BLOCK_W-1:0]          weight_q;
  logic                        step_q;
  logic                        apply_q;
  logic                        outlier_q;
  logic [REF_COUNT_W-1:0]      average_whole;
  logic [REF_FRACTION_W-1:0]   average_fraction;
  logic signed [REF_COUNT_W:0] deviation;
  logic [BLOCK_W-1:0]          block_next;
  logic                        block_ready;
  logic [AVERAGE_W-1:0]        span_scaled;

  assign {average_whole, average_fraction} = average_q;

  assign deviation   = $signed({1'b0, period_q}) - $signed({1'b0, average_whole});
  assign block_next  = block_q + BLOCK_W'(1);
  assign block_ready = ((block_next & (block_next - BLOCK_W'(1))) == '0) && (block_next >= weight_q);

  always_comb begin
    span_scaled = span_sum_q;
    for (int k = 0; k < REF_FRACTION_W; k++) begin
      if (block_next == BLOCK_W'(1 << k)) begin
        span_scaled = span_sum_q << (REF_FRACTION_W - k);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      average_q  <= '0;
      span_q     <= '0;
      span_sum_q <= '0;
      block_q    <= '0;
      weight_q   <= '0;
      step_q     <= 1'b0;
      apply_q    <= 1'b0;
      outlier_q  <= 1'b0;
    end else if (select_change) begin
      average_q <= '0;
      span_q    <= '0;
      block_q   <= '0;
      weight_q  <= '0;
      apply_q   <= 1'b0;
      outlier_q <= 1'b0;
    end else begin
      apply_q <= taken_q;

      // Sum and step test, against the mean before this period
      if (taken_q) begin
        span_sum_q <= span_q + AVERAGE_W'(period_q);
        step_q     <= (deviation > STEP_LIMIT) || (deviation < -STEP_LIMIT);
      end

      // Blocks and mean
      if (apply_q && step_q && (outlier_q || (weight_q == '0))) begin
        average_q <= {period_q, REF_FRACTION_W'(0)};
        span_q    <= AVERAGE_W'(period_q);
        block_q   <= BLOCK_W'(1);
        weight_q  <= BLOCK_W'(1);
        outlier_q <= 1'b0;
      end else if (apply_q && step_q) begin
        outlier_q <= 1'b1;
      end else if (apply_q) begin
        outlier_q <= 1'b0;
        if (block_ready) begin
          average_q <= span_scaled;
          weight_q  <= block_next;
        end
        if (block_next == BLOCK_W'(REF_AVERAGE)) begin
          span_q  <= '0;
          block_q <= '0;
        end else begin
          span_q  <= span_sum_q;
          block_q <= block_next;
        end
      end
    end
  end

  // ==========================================================================
  // Strobe spacing
  // ==========================================================================
  // The fraction of the mean is carried from one strobe to the next,
  // starting from one half at each frame start, so that strobe k falls k
  // mean periods after the frame start, rounded to the nearest cycle.
  localparam logic [REF_FRACTION_W-1:0] FRACTION_HALF = 1 << (REF_FRACTION_W - 1);

  logic [REF_FRACTION_W-1:0] residue_q;
  logic                      extra_q;
  logic [REF_FRACTION_W:0]   residue_sum;

  assign residue_sum = {1'b0, frame_event ? FRACTION_HALF : residue_q} + {1'b0, average_fraction};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue_q   <= '0;
      extra_q     <= 1'b0;
      end_point_q <= '0;
    end else begin
      if (frame_event || phase_end) begin
        residue_q <= residue_sum[REF_FRACTION_W-1:0];
        extra_q   <= residue_sum[REF_FRACTION_W];
      end
      end_point_q <= average_whole + REF_COUNT_W'(extra_q);
    end
  end

  // ==========================================================================
  // Strobe and count
  // ==========================================================================
  // With stream 0 as the source the strobe is due REF_LEAD cycles before
  // the end point, so that it reaches the partitions with stream 0's next
  // frame start. REF_LEAD counts the register stages of that path: stream
  // 0's sts_frame_start, frame_start_q, ref_strobe and the partition's input
  // register. Any other frame start, one that comes before the strobe is
  // due or after the end point, loads the count with the end point, and its
  // strobe follows a cycle later with REF_LEAD + 1, which puts the count's
  // zero on that frame start. The partitions take the reference period from
  // the count in the cycle before the strobe, so this strobe must also
  // carry the mean period.
  localparam logic [REF_COUNT_W-1:0] CATCH_COUNT = REF_COUNT_W'(REF_LEAD + 1);

  logic         strobe;
  logic         due;
  logic         catch_up;
  logic         catch_q;
  logic         sent_q;
  logic         flywheel;
  logic         late;
  logic         guard_q;
  split_count_t count_q;
  split_count_t count_next;

  // From the pin, a strobe is also sent one mean period after the last one
  // whenever no edge has come first, so a missing edge costs no strobe. An
  // edge that comes in the first half period after such a strobe sends no
  // strobe and only moves the phase. A second strobe there would give the
  // partitions a reference period of a few cycles, and every stream would
  // then read its next frame start as a lead of about a whole period. The
  // edge that ends a loss also restarts the count when it is at most
  // REF_STEP cycles late, so that the streams read the drift of the mean at
  // once. A later edge is taken as a new phase only when the next strobe
  // confirms it.
  assign due      = measured && (phase_value == lead_point_q);
  assign catch_up = select_q && !select_change && measured && frame_event && !sent_q && !due;
  assign flywheel = !select_q && measured && phase_end && !frame_event;
  assign late     = !select_q && !select_change && frame_event && guard_q && lost_q
                 && (phase_value <= REF_COUNT_W'(REF_STEP));

  always_comb begin
    if (select_change) begin
      strobe = 1'b0;
    end else if (select_q) begin
      strobe = due || catch_q;
    end else begin
      strobe = (frame_event && !guard_q) || flywheel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= 1'b0;
    end else if (flywheel) begin
      guard_q <= 1'b1;
    end else if (frame_event || half_point || select_change) begin
      guard_q <= 1'b0;
    end
  end

  // Strobe sent for the end point ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else if (frame_event || phase_end || select_change) begin
      sent_q <= 1'b0;
    end else if (select_q && due) begin
      sent_q <= 1'b1;
    end
  end

  always_comb begin
    if (catch_up) begin
      count_next = count_load(end_point_q);
    end else if (catch_q && select_q) begin
      count_next = count_load(CATCH_COUNT);
    end else if (strobe || late) begin
      count_next = count_load('0);
    end else begin
      count_next = count_up(count_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch_q    <= 1'b0;
      count_q    <= '0;
      ref_strobe <= '0;
      ref_count  <= '0;
    end else begin
      catch_q <= catch_up;
      count_q <= count_next;
      for (int n = 0; n < STREAMS; n++) begin
        ref_strobe[n] <= strobe;
        ref_count[n]  <= {count_next.high, count_next.low};
      end
    end
  end

endmodule
