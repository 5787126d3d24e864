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
  // same count but wraps at the period, so it keeps the phase of the last
  // frame start when they stop.
  split_count_t           since_q;
  split_count_t           phase_q;
  logic                   seen_q;
  logic                   wrapped_q;
  logic                   lost_q;
  logic [REF_COUNT_W-1:0] period_q;
  logic [REF_COUNT_W-1:0] lead_point_q;
  logic [REF_COUNT_W-1:0] since_value;
  logic [REF_COUNT_W-1:0] phase_value;
  logic                   since_wrap;
  logic                   phase_end;
  logic                   measured;

  assign since_value = {since_q.high, since_q.low};
  assign phase_value = {phase_q.high, phase_q.low};
  assign since_wrap  = since_q.carry && (since_q.high == HALF_FULL);
  assign phase_end   = (phase_value == period_q);
  assign measured    = (period_q != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_q   <= '0;
      phase_q   <= '0;
      seen_q    <= 1'b0;
      wrapped_q <= 1'b0;
      lost_q    <= 1'b0;
      period_q  <= '0;
    end else if (select_change) begin
      seen_q    <= 1'b0;
      wrapped_q <= 1'b0;
      lost_q    <= 1'b0;
      period_q  <= '0;
    end else if (frame_event) begin
      since_q   <= count_load(REF_COUNT_W'(1));
      phase_q   <= count_load(REF_COUNT_W'(1));
      seen_q    <= 1'b1;
      wrapped_q <= 1'b0;
      lost_q    <= 1'b0;
      // The first edge after a loss spans several periods, so it gives
      // no period
      if (seen_q && !lost_q) begin
        period_q <= since_value;
      end
    end else begin
      since_q <= count_up(since_q);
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
      if (measured && wrapped_q && (phase_value == {1'b0, period_q[REF_COUNT_W-1:1]})) begin
        lost_q <= 1'b1;
      end
    end
  end

  // The lead point is used a whole period after the period changes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_point_q <= '0;
    end else begin
      lead_point_q <= period_q - REF_COUNT_W'(REF_LEAD);
    end
  end

  assign ref_period = period_q;
  assign vsync_lost = lost_q;

  // ==========================================================================
  // Strobe and count
  // ==========================================================================
  // With stream 0 as the source the strobe is sent REF_LEAD cycles before
  // stream 0's next frame start as seen here. REF_LEAD counts the stages
  // of the round trip: stream 0's sts_frame_start register, frame_start_q,
  // the ref_strobe register below and the partition's input register.
  logic         strobe;
  logic         flywheel;
  logic [2:0]   guard_q;
  split_count_t count_q;
  split_count_t count_next;

  // From the pin, a strobe is also sent one period after the last frame
  // start whenever no new frame start has come first, so a missing edge
  // costs no strobe. An edge that the synchronizer delivers up to
  // REF_GUARD cycles after such a strobe only moves the phase, because a
  // second strobe that close would read as a period of a few cycles.
  assign flywheel = !select_q && measured && phase_end && !frame_event;

  always_comb begin
    if (select_change) begin
      strobe = 1'b0;
    end else if (select_q) begin
      strobe = measured && (phase_value == lead_point_q);
    end else begin
      strobe = (frame_event && (guard_q == '0)) || flywheel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_q <= '0;
    end else if (flywheel) begin
      guard_q <= 3'(REF_GUARD);
    end else if (guard_q != '0) begin
      guard_q <= guard_q - 3'd1;
    end
  end

  assign count_next = strobe ? count_load('0) : count_up(count_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= '0;
      ref_strobe <= '0;
      ref_count  <= '0;
    end else begin
      count_q <= count_next;
      for (int n = 0; n < STREAMS; n++) begin
        ref_strobe[n] <= strobe;
        ref_count[n]  <= {count_next.high, count_next.low};
      end
    end
  end

endmodule
