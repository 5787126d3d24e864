// ============================================================================
// flk_unpacker.sv : input queue, MSA capture and pixel expansion
// ============================================================================

module flk_unpacker
  import flk_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic [IN_TAG_W-1:0]  in_tag,
  input  logic [WORD_W-1:0]    in_data,

  input  logic                 cfg_enable,

  output logic                 wr_valid,
  output logic [2*PIXEL_W-1:0] wr_pixels,
  output logic                 wr_line_start,
  output logic                 wr_frame_start,
  output logic                 wr_line_lost,

  output logic                 msa_valid,
  output logic [MVID_W-1:0]    msa_mvid,
  output logic [MVID_W-1:0]    msa_nvid,
  output logic [15:0]          msa_htotal,
  output logic [15:0]          msa_vtotal,
  output logic [15:0]          msa_hstart,
  output logic [15:0]          msa_vstart,
  output logic [14:0]          msa_hsw,
  output logic                 msa_hpol,
  output logic [14:0]          msa_vsw,
  output logic                 msa_vpol,
  output logic [15:0]          msa_hwidth,
  output logic [15:0]          msa_vheight,
  output logic                 msa_change,

  output logic                 queue_overflow
);

  // The data run of one MTP at 6 bpc and 300 MHz outruns the write rate of
  // two pixels a cycle by up to five words. The queue adds the word being
  // expanded and one word of arrival jitter.
  localparam int QUEUE_WORDS = 7;
  localparam int ENTRY_W     = WORD_W + IN_TAG_W;
  localparam int WINDOW_W    = WORD_W + 56;
  localparam int NEED_W      = 6;

  // Colour depth codes of misc0[7:5]
  localparam logic [1:0] BPC_6  = 2'd0;
  localparam logic [1:0] BPC_8  = 2'd1;
  localparam logic [1:0] BPC_10 = 2'd2;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // Entry layout: kind [132:131], msa_first [130], count [129:128], data
  logic [QUEUE_WORDS-1:0][ENTRY_W-1:0] queue_q;
  logic [QUEUE_WORDS-1:0]              queue_valid_q;
  logic                                dropping_q;
  logic                                lost_q;

  logic [QUEUE_WORDS-1:0]              valid_shifted;
  logic [QUEUE_WORDS-1:0]              write_here;
  logic [1:0]                          in_kind;
  logic                                in_line_start;
  logic                                in_drop;
  logic                                accept;
  logic                                overflow;
  logic                                pop;
  logic [IN_TAG_W-1:0]                 entry_tag;

  assign in_kind       = in_tag[4:3];
  assign in_line_start = (in_kind == KIND_LINE) || (in_kind == KIND_FRAME);
  assign in_drop       = dropping_q && (in_kind == KIND_DATA);

  // A LINE or FRAME word dropped at a full queue loses its line whole. The
  // next line-start word that the queue takes carries the loss in its
  // msa_first bit, which only MSA words use, so that its first pair is
  // stored without the line-start flag (specification, section 3.5).
  assign entry_tag = in_line_start ? {in_tag[IN_TAG_W-1:3], lost_q, in_tag[1:0]} : in_tag;

  // A word may enter a full queue in the cycle that the head leaves it.
  assign valid_shifted = pop ? {1'b0, queue_valid_q[QUEUE_WORDS-1:1]} : queue_valid_q;
  assign accept        = in_valid && !in_drop && !valid_shifted[QUEUE_WORDS-1];
  assign overflow      = in_valid && !in_drop && valid_shifted[QUEUE_WORDS-1];

  always_comb begin
    for (int i = 0; i < QUEUE_WORDS; i++) begin
      if (i == 0) begin
        write_here[i] = accept && !valid_shifted[i];
      end else begin
        write_here[i] = accept && !valid_shifted[i] && valid_shifted[i-1];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_q       <= '0;
      queue_valid_q <= '0;
      dropping_q    <= 1'b0;
      lost_q        <= 1'b0;
    end else begin
      for (int i = 0; i < QUEUE_WORDS - 1; i++) begin
        if (write_here[i]) begin
          queue_q[i] <= {entry_tag, in_data};
        end else if (pop) begin
          queue_q[i] <= queue_q[i+1];
        end
      end
      if (write_here[QUEUE_WORDS-1]) begin
        queue_q[QUEUE_WORDS-1] <= {entry_tag, in_data};
      end
      queue_valid_q <= valid_shifted | write_here;
      if (overflow) begin
        dropping_q <= 1'b1;
      end else if (accept && in_line_start) begin
        dropping_q <= 1'b0;
      end
      if (overflow && in_line_start) begin
        lost_q <= 1'b1;
      end else if (accept && in_line_start) begin
        lost_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Head decode
  // ==========================================================================

  logic [WORD_W-1:0] head_data;
  logic [1:0]        head_kind;
  logic              head_msa_first;
  logic [1:0]        head_count;
  logic              head_valid;
  logic [1:0]        next_kind;
  logic              next_valid;

  assign head_data      = queue_q[0][WORD_W-1:0];
  assign head_count     = queue_q[0][WORD_W+1:WORD_W];
  assign head_msa_first = queue_q[0][WORD_W+2];
  assign head_kind      = queue_q[0][WORD_W+4:WORD_W+3];
  assign head_valid     = queue_valid_q[0];
  assign next_kind      = queue_q[1][WORD_W+4:WORD_W+3];
  assign next_valid     = queue_valid_q[1];

  // The line-start word stays at the head while its pixels are expanded,
  // and start_taken_q then marks it as part of the running line.
  logic start_taken_q;
  logic head_is_start;
  logic head_is_data;
  logic head_is_msa;

  assign head_is_start = head_valid && !start_taken_q
                      && ((head_kind == KIND_LINE) || (head_kind == KIND_FRAME));
  assign head_is_data  = head_valid && ((head_kind == KIND_DATA) || start_taken_q);
  assign head_is_msa   = head_valid && (head_kind == KIND_MSA);

  // ==========================================================================
  // Expansion control
  // ==========================================================================

  logic                  in_line_q;
  logic                  writing_q;
  logic [4:0]            ptr_q;
  logic [NEED_W-1:0]     need_q;
  logic [14:0]           pairs_left_q;
  logic                  last_pair_q;
  logic                  first_pair_q;
  logic                  frame_line_q;
  logic [1:0]            line_bpc_q;

  logic [1:0]            msa_bpc_q;
  logic                  msa_staged_q;
  logic                  msa_hold_q;
  logic                  msa_apply;
  logic                  msa_differs_q;

  logic [NEED_W-1:0]     avail;
  logic [NEED_W-1:0]     step;
  logic [NEED_W-1:0]     start_step;
  logic                  fits;
  logic                  full_word;
  logic                  straddle;
  logic                  wait_next;
  logic                  emit;
  logic                  line_end;
  logic                  frame_allow;
  logic                  line_allow;
  logic                  start;
  logic                  msa_second;
  logic                  msa_wait;
  logic                  pop_idle;

  // Nibbles per pair
  function automatic logic [NEED_W-1:0] pair_nibbles(input logic [1:0] bpc);
    case (bpc)
      BPC_6:   pair_nibbles = NEED_W'(9);
      BPC_8:   pair_nibbles = NEED_W'(12);
      default: pair_nibbles = NEED_W'(15);
    endcase
  endfunction

  assign step       = pair_nibbles(line_bpc_q);
  assign start_step = pair_nibbles(msa_bpc_q);
  assign avail      = NEED_W'({head_count, 3'b000}) + NEED_W'(8);
  assign full_word  = (head_count == 2'd3);
  assign fits       = (need_q <= avail);
  assign straddle   = full_word && next_valid && (next_kind == KIND_DATA);
  assign wait_next  = full_word && !next_valid;

  // Pair emission
  assign emit = in_line_q && cfg_enable && head_is_data && (fits || straddle);

  // Line end, early when the data runs out
  assign line_end = in_line_q
                 && (!cfg_enable
                  || (emit && last_pair_q)
                  || (head_valid && !head_is_data)
                  || (head_is_data && !fits && !straddle && !wait_next));

  // Line start
  assign frame_allow = msa_valid && cfg_enable;
  assign line_allow  = (head_kind == KIND_FRAME) ? frame_allow : (writing_q && cfg_enable);
  assign start       = !in_line_q && head_is_start && line_allow && (msa_hwidth[15:1] != '0);

  // The second MSA word waits one cycle at the head for its checks.
  assign msa_second = !in_line_q && head_is_msa && !head_msa_first && (head_count == 2'd1)
                   && msa_staged_q;
  assign msa_wait   = msa_second && !msa_hold_q;

  assign pop_idle = !in_line_q && head_valid && !start && !msa_wait;
  assign pop      = (emit && (need_q[NEED_W-1] || last_pair_q)) || pop_idle;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_line_q     <= 1'b0;
      writing_q     <= 1'b0;
      start_taken_q <= 1'b0;
      ptr_q         <= '0;
      need_q        <= '0;
      pairs_left_q  <= '0;
      last_pair_q   <= 1'b0;
      first_pair_q  <= 1'b0;
      frame_line_q  <= 1'b0;
      line_bpc_q    <= BPC_6;
    end else begin
      if (start) begin
        in_line_q <= 1'b1;
      end else if (line_end) begin
        in_line_q <= 1'b0;
      end

      if (!cfg_enable || (msa_apply && msa_differs_q)) begin
        writing_q <= 1'b0;
      end else if (!in_line_q && head_is_start && (head_kind == KIND_FRAME) && frame_allow) begin
        writing_q <= 1'b1;
      end

      if (pop) begin
        start_taken_q <= 1'b0;
      end else if (start) begin
        start_taken_q <= 1'b1;
      end

      if (start) begin
        ptr_q        <= '0;
        need_q       <= start_step;
        pairs_left_q <= msa_hwidth[15:1];
        last_pair_q  <= (msa_hwidth[15:1] == 15'd1);
        first_pair_q <= 1'b1;
        frame_line_q <= (head_kind == KIND_FRAME);
        line_bpc_q   <= msa_bpc_q;
      end else if (emit) begin
        ptr_q        <= need_q[4:0];
        need_q       <= {1'b0, need_q[4:0]} + step;
        pairs_left_q <= pairs_left_q - 15'd1;
        last_pair_q  <= (pairs_left_q == 15'd2);
        first_pair_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pixel extraction
  // ==========================================================================

  // A pair starts at nibble ptr_q of the head and may run into the first
  // 56 bits of the next word.
  logic [WINDOW_W-1:0] window;
  logic [59:0]         field;
  logic [PIXEL_W-1:0]  even_pixel;
  logic [PIXEL_W-1:0]  odd_pixel;

  assign window     = {head_data, queue_q[1][WORD_W-1:WORD_W-56]};
  assign field      = 60'(window >> {~ptr_q, 2'b00});

  // Widening to 10 bits
  always_comb begin
    case (line_bpc_q)
      BPC_6: begin
        even_pixel = {field[59:54], field[59:56],
                      field[53:48], field[53:50],
                      field[47:42], field[47:44]};
        odd_pixel  = {field[41:36], field[41:38],
                      field[35:30], field[35:32],
                      field[29:24], field[29:26]};
      end
      BPC_8: begin
        even_pixel = {field[59:52], field[59:58],
                      field[51:44], field[51:50],
                      field[43:36], field[43:42]};
        odd_pixel  = {field[35:28], field[35:34],
                      field[27:20], field[27:26],
                      field[19:12], field[19:18]};
      end
      default: begin
        even_pixel = field[59:30];
        odd_pixel  = field[29:0];
      end
    endcase
  end

  // Line-buffer write port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_valid       <= 1'b0;
      wr_pixels      <= '0;
      wr_line_start  <= 1'b0;
      wr_frame_start <= 1'b0;
      wr_line_lost   <= 1'b0;
      queue_overflow <= 1'b0;
    end else begin
      wr_valid       <= emit;
      wr_pixels      <= {odd_pixel, even_pixel};
      wr_line_start  <= emit && first_pair_q;
      wr_frame_start <= emit && first_pair_q && frame_line_q;
      wr_line_lost   <= emit && first_pair_q && head_msa_first;
      queue_overflow <= overflow;
    end
  end

  // ==========================================================================
  // MSA capture
  // ==========================================================================

  // First MSA word, bytes 0 to 15
  logic [WORD_W-1:0] msa_first_q;
  logic              msa_ok_q;
  logic              stage_load;
  logic              stage_clk;

  assign stage_load = !in_line_q && head_is_msa && head_msa_first && (head_count == 2'd3);

  // Each clock gate is held open during reset, so that a two-state
  // simulation also clears the registers behind it.
  flk_clock_gate u_cg_msa_stage (
    .clk       (core_clk),
    .enable    (stage_load || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      msa_first_q <= '0;
    end else begin
      msa_first_q <= head_data;
    end
  end

  // Fields of the candidate MSA
  logic [MVID_W-1:0] new_mvid;
  logic [MVID_W-1:0] new_nvid;
  logic [15:0]       new_htotal;
  logic [15:0]       new_vtotal;
  logic [15:0]       new_hstart;
  logic [15:0]       new_vstart;
  logic [15:0]       new_hsw;
  logic [15:0]       new_vsw;
  logic [15:0]       new_hwidth;
  logic [15:0]       new_vheight;
  logic [2:0]        new_bpc;

  assign new_mvid    = msa_first_q[127:104];
  assign new_nvid    = msa_first_q[103:80];
  assign new_htotal  = msa_first_q[79:64];
  assign new_vtotal  = msa_first_q[63:48];
  assign new_hstart  = msa_first_q[47:32];
  assign new_vstart  = msa_first_q[31:16];
  assign new_hsw     = msa_first_q[15:0];
  assign new_vsw     = head_data[127:112];
  assign new_hwidth  = head_data[111:96];
  assign new_vheight = head_data[95:80];
  assign new_bpc     = head_data[79:77];

  // Validity rules
  logic [16:0] h_extent;
  logic [16:0] v_extent;
  logic        new_ok;
  logic        new_differs;

  assign h_extent = {1'b0, new_hstart} + {1'b0, new_hwidth};
  assign v_extent = {1'b0, new_vstart} + {1'b0, new_vheight};

  assign new_ok = (new_bpc <= {1'b0, BPC_10})
               && !new_htotal[0] && !new_hstart[0] && !new_hsw[0] && !new_hwidth[0]
               && (h_extent <= {1'b0, new_htotal})
               && (v_extent <= {1'b0, new_vtotal})
               && (new_nvid != '0) && (new_htotal != '0) && (new_vtotal != '0);

  assign new_differs = (new_htotal  != msa_htotal)
                    || (new_vtotal  != msa_vtotal)
                    || (new_hstart  != msa_hstart)
                    || (new_vstart  != msa_vstart)
                    || (new_hsw     != {msa_hpol, msa_hsw})
                    || (new_vsw     != {msa_vpol, msa_vsw})
                    || (new_hwidth  != msa_hwidth)
                    || (new_vheight != msa_vheight);

  // Any other word between the two MSA words drops the first one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      msa_staged_q  <= 1'b0;
      msa_hold_q    <= 1'b0;
      msa_ok_q      <= 1'b0;
      msa_differs_q <= 1'b0;
      msa_valid     <= 1'b0;
      msa_change    <= 1'b0;
    end else begin
      if (stage_load) begin
        msa_staged_q <= 1'b1;
      end else if (pop) begin
        msa_staged_q <= 1'b0;
      end
      msa_hold_q    <= msa_wait;
      msa_ok_q      <= new_ok;
      msa_differs_q <= new_differs;
      if (msa_apply) begin
        msa_valid <= 1'b1;
      end
      msa_change <= msa_apply && msa_valid && msa_differs_q;
    end
  end

  // ==========================================================================
  // MSA in use
  // ==========================================================================

  logic fields_clk;

  assign msa_apply = msa_hold_q && msa_ok_q;

  flk_clock_gate u_cg_msa_fields (
    .clk       (core_clk),
    .enable    (msa_apply || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      msa_mvid    <= '0;
      msa_nvid    <= '0;
      msa_htotal  <= '0;
      msa_vtotal  <= '0;
      msa_hstart  <= '0;
      msa_vstart  <= '0;
      msa_hsw     <= '0;
      msa_hpol    <= 1'b0;
      msa_vsw     <= '0;
      msa_vpol    <= 1'b0;
      msa_hwidth  <= '0;
      msa_vheight <= '0;
      msa_bpc_q   <= BPC_6;
    end else begin
      msa_mvid    <= new_mvid;
      msa_nvid    <= new_nvid;
      msa_htotal  <= new_htotal;
      msa_vtotal  <= new_vtotal;
      msa_hstart  <= new_hstart;
      msa_vstart  <= new_vstart;
      msa_hsw     <= new_hsw[14:0];
      msa_hpol    <= new_hsw[15];
      msa_vsw     <= new_vsw[14:0];
      msa_vpol    <= new_vsw[15];
      msa_hwidth  <= new_hwidth;
      msa_vheight <= new_vheight;
      msa_bpc_q   <= new_bpc[1:0];
    end
  end

endmodule
