// ============================================================================
// flk_mtp_framer.sv : MTP lock, slot mapping and stream word gathering
// ============================================================================

module flk_mtp_framer
  import flk_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [RX_W-1:0]   rx_symbols,

  input  logic              vcpt_arm_req,
  input  logic              vcpt_load_req,
  input  logic              core_ready,
  input  vcpt_t             vcpt_pending,
  input  vcpt_t             vcpt_active,
  output logic              vcpt_arm_ack,
  output logic              vcpt_load_ack,
  output logic              mtp_locked,

  output logic              word_valid,
  output logic [WORD_W-1:0] word_data,
  output logic [TAG_W-1:0]  word_tag,
  output logic              queue_overflow_toggle
);

  localparam int QUEUE_PTR_W = FRAMER_QUEUE_W;
  localparam int CANDIDATES  = 2 * STREAMS;

  localparam logic [2:0] SLOT_DATA = 3'd0;
  localparam logic [2:0] SLOT_BS   = 3'd1;
  localparam logic [2:0] SLOT_BE   = 3'd2;
  localparam logic [2:0] SLOT_BF   = 3'd3;
  localparam logic [2:0] SLOT_SS   = 3'd4;
  localparam logic [2:0] SLOT_SE   = 3'd5;
  localparam logic [2:0] SLOT_NONE = 3'd7;

  localparam logic [1:0] MODE_IDLE  = 2'd0;
  localparam logic [1:0] MODE_PIXEL = 2'd1;
  localparam logic [1:0] MODE_MSA   = 2'd2;

  // ==========================================================================
  // Input register
  // ==========================================================================
  // The header flags are decoded ahead of the register, because the lock
  // decision they feed is the start of the longest path.
  logic [RX_W-1:0] symbols_q;
  logic            header;
  logic            header_act;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_q  <= '0;
      header     <= 1'b0;
      header_act <= 1'b0;
    end else begin
      symbols_q  <= rx_symbols;
      header     <= (rx_symbols[8:0] == {1'b1, K_MTPH});
      header_act <= (rx_symbols[8:0] == {1'b1, K_MTPH}) && (rx_symbols[44:36] == {1'b1, K_ACT});
    end
  end

  // Slot fields, lane 0 first
  logic [SLOTS_PER_WORD-1:0]       slot_k;
  logic [SLOTS_PER_WORD-1:0][7:0]  slot_code;
  logic [SLOTS_PER_WORD-1:0][31:0] slot_bytes;

  always_comb begin
    for (int s = 0; s < SLOTS_PER_WORD; s++) begin
      slot_k[s]    = symbols_q[SYMBOL_W*s + 8];
      slot_code[s] = symbols_q[SYMBOL_W*s +: 8];
      for (int l = 0; l < LANES; l++) begin
        slot_bytes[s][31-8*l -: 8] = symbols_q[36*l + SYMBOL_W*s +: 8];
      end
    end
  end

  // ==========================================================================
  // MTP lock
  // ==========================================================================
  // Every header of the last 16 words is kept, so that a header that
  // follows any of them by exactly one MTP locks the framer.
  logic [MTP_WORDS-1:0] history_q;
  logic                 locked_q;
  logic [3:0]           word_index_q;
  logic [1:0]           misses_q;
  logic                 at_header;
  logic                 lock_gain;
  logic                 lock_lose;
  logic                 word_pass;
  logic                 mtp_end;

  assign at_header = (word_index_q == 4'd0);
  assign lock_gain = !locked_q && header && history_q[MTP_WORDS-1];
  assign lock_lose = locked_q && at_header && !header && (misses_q == 2'(MTP_MISSES - 1));
  assign word_pass = (locked_q && !lock_lose) || lock_gain;
  assign mtp_end   = word_pass && (word_index_q == 4'(MTP_WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q    <= '0;
      locked_q     <= 1'b0;
      word_index_q <= 4'd0;
      misses_q     <= 2'd0;
    end else if (!locked_q) begin
      if (lock_gain) begin
        history_q    <= '0;
        locked_q     <= 1'b1;
        word_index_q <= 4'd1;
        misses_q     <= 2'd0;
      end else begin
        history_q <= {history_q[MTP_WORDS-2:0], header};
      end
    end else begin
      word_index_q <= word_index_q + 4'd1;
      if (at_header) begin
        if (header) begin
          misses_q <= 2'd0;
        end else if (lock_lose) begin
          locked_q <= 1'b0;
          misses_q <= 2'd0;
        end else begin
          misses_q <= misses_q + 2'd1;
        end
      end
    end
  end

  assign mtp_locked = locked_q;

  // ACT sequence, counted only while a table is armed
  logic       armed;
  logic [1:0] act_run_q;
  logic       act_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_run_q  <= 2'd0;
      act_done_q <= 1'b0;
    end else if (!word_pass) begin
      act_run_q  <= 2'd0;
      act_done_q <= 1'b0;
    end else if (lock_gain || at_header) begin
      if (armed && header_act && (act_run_q == 2'(ACT_MTPS - 1))) begin
        act_run_q  <= 2'd0;
        act_done_q <= 1'b1;
      end else if (armed && header_act) begin
        act_run_q  <= act_run_q + 2'd1;
        act_done_q <= 1'b0;
      end else begin
        act_run_q  <= 2'd0;
        act_done_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Live VC payload table
  // ==========================================================================
  logic       arm_sync;
  logic       load_sync;
  logic       core_up_sync;
  logic       arm_ack_q;
  logic       load_ack_q;
  logic       reload_q;
  logic       load_wait;
  logic       copy_wanted;
  logic       stage_valid_q;
  logic [1:0] stage_age_q;
  logic       stage_ready;
  logic       stage_load;
  logic       stage_clk;
  vcpt_t      stage_q;
  logic       reload_now;
  logic       take_arm;
  logic       take_load;
  logic       live_load;
  logic       live_clk;
  vcpt_t      live_q;

  flk_sync u_sync_arm (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vcpt_arm_req),
    .q     (arm_sync)
  );

  flk_sync u_sync_load (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vcpt_load_req),
    .q     (load_sync)
  );

  flk_sync u_sync_core_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_up_sync)
  );

  // A LOAD waits for an MTP boundary only while words are being passed
  assign armed       = !reload_q && arm_sync && !arm_ack_q;
  assign load_wait   = !reload_q && load_sync && !load_ack_q;
  assign copy_wanted = (reload_q && core_up_sync) || armed || load_wait;
  assign stage_load  = copy_wanted && !stage_valid_q;
  assign stage_ready = stage_valid_q && (stage_age_q == 2'd2);
  assign reload_now  = reload_q && core_up_sync && stage_ready;
  assign take_arm    = armed && act_done_q && mtp_end && stage_ready;
  assign take_load   = load_wait && (mtp_end || !word_pass) && stage_ready;
  assign live_load   = reload_now || take_arm || take_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_q   <= 1'b1;
      arm_ack_q  <= 1'b0;
      load_ack_q <= 1'b0;
    end else begin
      if (reload_now) begin
        reload_q <= 1'b0;
      end
      if (take_arm) begin
        arm_ack_q <= 1'b1;
      end else if (!arm_sync) begin
        arm_ack_q <= 1'b0;
      end
      if (take_load) begin
        load_ack_q <= 1'b1;
      end else if (!load_sync) begin
        load_ack_q <= 1'b0;
      end
    end
  end

  assign vcpt_arm_ack  = arm_ack_q;
  assign vcpt_load_ack = load_ack_q;

  // The live copy loads the staged copy only while the request or
  // core_up_sync is still high two cycles after the staging edge, so that
  // the level was sampled after that edge. A core reset clears the core
  // copies at any moment together with the requests and core_ready, so a
  // staging edge that met the clear is never loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      stage_age_q   <= 2'd0;
    end else begin
      if (!copy_wanted || reload_now) begin
        stage_valid_q <= 1'b0;
      end else if (stage_load) begin
        stage_valid_q <= 1'b1;
      end
      if (stage_load) begin
        stage_age_q <= 2'd0;
      end else if (stage_age_q != 2'd2) begin
        stage_age_q <= stage_age_q + 2'd1;
      end
    end
  end

  flk_clock_gate u_cg_stage (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Loaded before every use, so it has no reset
  always_ff @(posedge stage_clk) begin
    if (reload_q) begin
      stage_q <= vcpt_active;
    end else begin
      stage_q <= vcpt_pending;
    end
  end

  // Each clock gate is held open during reset, so that a two-state
  // simulation also clears the registers behind it.
  flk_clock_gate u_cg_live (
    .clk       (clk),
    .enable    (live_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
    end else begin
      live_q <= stage_q;
    end
  end

  // ==========================================================================
  // Slot decode
  // ==========================================================================
  logic [MTP_SLOTS-1:0][VCPT_ENTRY_W-1:0] table_full;
  logic [SLOTS_PER_WORD-1:0]              slot_valid;
  logic [SLOTS_PER_WORD-1:0][1:0]         slot_stream;
  logic [SLOTS_PER_WORD-1:0][2:0]         slot_class;

  // Slot 0 maps to no stream, and the word that gains the lock is word 0
  assign table_full = {live_q, VCPT_ENTRY_W'(0)};

  always_comb begin
    for (int s = 0; s < SLOTS_PER_WORD; s++) begin
      logic [VCPT_ENTRY_W-1:0] entry;
      entry = lock_gain ? table_full[s] : table_full[{word_index_q, 2'(s)}];
      slot_stream[s] = entry[1:0];
      if (!slot_k[s]) begin
        slot_class[s] = SLOT_DATA;
      end else begin
        case (slot_code[s])
          K_BS:    slot_class[s] = SLOT_BS;
          K_BE:    slot_class[s] = SLOT_BE;
          K_BF:    slot_class[s] = SLOT_BF;
          K_SS:    slot_class[s] = SLOT_SS;
          K_SE:    slot_class[s] = SLOT_SE;
          default: slot_class[s] = SLOT_NONE;
        endcase
      end
      slot_valid[s] = word_pass && entry[2] && (slot_class[s] != SLOT_NONE);
    end
  end

  // ==========================================================================
  // Word plan per stream
  // ==========================================================================
  // The four slots of a word are applied in order to each stream's state.
  // This cycle decides where each data slot goes and which words are sent,
  // and the next one moves the data. A stream can send at most two words in
  // one cycle, because each sent word needs a slot of this cycle and a
  // short word also needs its closing control slot. The second sent word
  // holds at most two slots, and the word left open at most three.
  logic [STREAMS-1:0][1:0]                      mode_q;
  logic [STREAMS-1:0][2:0]                      fill_q;
  logic [STREAMS-1:0][1:0]                      kind_q;
  logic [STREAMS-1:0]                           msa_first_q;

  logic [STREAMS-1:0][1:0]                      mode_d;
  logic [STREAMS-1:0][2:0]                      fill_d;
  logic [STREAMS-1:0][1:0]                      kind_d;
  logic [STREAMS-1:0]                           msa_first_d;

  // Slot sources of the first word, the second word and the word left
  // open, and the sent words with their tags
  logic [STREAMS-1:0][SLOTS_PER_WORD-1:0]       first_hit_d;
  logic [STREAMS-1:0][SLOTS_PER_WORD-1:0][1:0]  first_src_d;
  logic [STREAMS-1:0][1:0]                      second_hit_d;
  logic [STREAMS-1:0][1:0][1:0]                 second_src_d;
  logic [STREAMS-1:0][2:0]                      late_hit_d;
  logic [STREAMS-1:0][2:0][1:0]                 late_src_d;
  logic [STREAMS-1:0][1:0]                      sent_d;
  logic [STREAMS-1:0][1:0][TAG_W-1:0]           sent_tag_d;

  always_comb begin
    for (int t = 0; t < STREAMS; t++) begin
      logic [1:0] mode;
      logic [2:0] fill;
      logic [1:0] kind;
      logic       msa_first;
      logic [1:0] word;
      logic       send;

      mode      = mode_q[t];
      fill      = fill_q[t];
      kind      = kind_q[t];
      msa_first = msa_first_q[t];
      word      = 2'd0;

      first_hit_d[t]  = '0;
      first_src_d[t]  = '0;
      second_hit_d[t] = '0;
      second_src_d[t] = '0;
      late_hit_d[t]   = '0;
      late_src_d[t]   = '0;
      sent_d[t]       = '0;
      sent_tag_d[t]   = '0;

      for (int s = 0; s < SLOTS_PER_WORD; s++) begin
        logic mine;
        logic data;
        logic control;

        mine    = slot_valid[s] && (slot_stream[s] == 2'(t));
        data    = mine && (slot_class[s] == SLOT_DATA) && (mode != MODE_IDLE);
        control = mine && (slot_class[s] != SLOT_DATA);

        if (data) begin
          if (word == 2'd0) begin
            first_hit_d[t][fill[1:0]] = 1'b1;
            first_src_d[t][fill[1:0]] = 2'(s);
          end else if (fill != 3'd3) begin
            late_hit_d[t][fill[1:0]] = 1'b1;
            late_src_d[t][fill[1:0]] = 2'(s);
          end
          if ((word == 2'd1) && !fill[1]) begin
            second_hit_d[t][fill[0]] = 1'b1;
            second_src_d[t][fill[0]] = 2'(s);
          end
          fill = fill + 3'd1;
        end

        // A full word, or a partly filled one at any control code, is sent
        send = (data && (fill == 3'd4)) || (control && (fill != 3'd0));
        if (send && (word != 2'd2)) begin
          sent_d[t][word[0]]     = 1'b1;
          sent_tag_d[t][word[0]] = {2'(t), kind, (mode == MODE_MSA) && msa_first, 2'(fill - 3'd1)};
          word                   = word + 2'd1;
          fill                   = 3'd0;
          late_hit_d[t]          = '0;
          msa_first              = 1'b0;
          if (mode == MODE_PIXEL) begin
            kind = KIND_DATA;
          end
        end

        if (control) begin
          case (slot_class[s])
            SLOT_BE: begin
              mode = MODE_PIXEL;
              kind = KIND_LINE;
            end
            SLOT_BF: begin
              mode = MODE_PIXEL;
              kind = KIND_FRAME;
            end
            SLOT_SS: begin
              mode      = MODE_MSA;
              kind      = KIND_MSA;
              msa_first = 1'b1;
            end
            default: begin
              mode = MODE_IDLE;
            end
          endcase
        end
      end

      // Lock loss drops every partly filled word
      if (!word_pass) begin
        mode_d[t] = MODE_IDLE;
        fill_d[t] = 3'd0;
      end else begin
        mode_d[t] = mode;
        fill_d[t] = fill;
      end
      kind_d[t]      = kind;
      msa_first_d[t] = msa_first;
    end
  end

  logic [STREAMS-1:0][SLOTS_PER_WORD-1:0]       first_hit_q;
  logic [STREAMS-1:0][SLOTS_PER_WORD-1:0][1:0]  first_src_q;
  logic [STREAMS-1:0][1:0]                      second_hit_q;
  logic [STREAMS-1:0][1:0][1:0]                 second_src_q;
  logic [STREAMS-1:0][2:0]                      late_hit_q;
  logic [STREAMS-1:0][2:0][1:0]                 late_src_q;
  logic [STREAMS-1:0][1:0]                      sent_q;
  logic [STREAMS-1:0][1:0][TAG_W-1:0]           sent_tag_q;
  logic [SLOTS_PER_WORD-1:0][31:0]              slot_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q       <= '0;
      fill_q       <= '0;
      kind_q       <= '0;
      msa_first_q  <= '0;
      first_hit_q  <= '0;
      first_src_q  <= '0;
      second_hit_q <= '0;
      second_src_q <= '0;
      late_hit_q   <= '0;
      late_src_q   <= '0;
      sent_q       <= '0;
      sent_tag_q   <= '0;
      slot_data_q  <= '0;
    end else begin
      mode_q       <= mode_d;
      fill_q       <= fill_d;
      kind_q       <= kind_d;
      msa_first_q  <= msa_first_d;
      first_hit_q  <= first_hit_d;
      first_src_q  <= first_src_d;
      second_hit_q <= second_hit_d;
      second_src_q <= second_src_d;
      late_hit_q   <= late_hit_d;
      late_src_q   <= late_src_d;
      sent_q       <= sent_d;
      sent_tag_q   <= sent_tag_d;
      slot_data_q  <= slot_bytes;
    end
  end

  // ==========================================================================
  // Word data per stream
  // ==========================================================================
  // First slot in bits 127:96
  logic [STREAMS-1:0][SLOTS_PER_WORD-1:0][31:0] gather_q;
  logic [STREAMS-1:0][SLOTS_PER_WORD-1:0][31:0] gather_d;
  logic [CANDIDATES-1:0]                        cand_valid;
  logic [CANDIDATES-1:0][WORD_W-1:0]            cand_data;
  logic [CANDIDATES-1:0][TAG_W-1:0]             cand_tag;

  always_comb begin
    cand_data = '0;
    for (int t = 0; t < STREAMS; t++) begin
      for (int p = 0; p < SLOTS_PER_WORD; p++) begin
        logic [31:0] first_word;
        first_word = first_hit_q[t][p] ? slot_data_q[first_src_q[t][p]] : gather_q[t][p];
        cand_data[2*t][WORD_W-1-32*p -: 32] = first_word;
        gather_d[t][p] = first_word;
        if ((p < 3) && late_hit_q[t][p]) begin
          gather_d[t][p] = slot_data_q[late_src_q[t][p]];
        end
        if ((p < 2) && second_hit_q[t][p]) begin
          cand_data[2*t+1][WORD_W-1-32*p -: 32] = slot_data_q[second_src_q[t][p]];
        end
      end
      cand_valid[2*t]   = sent_q[t][0];
      cand_valid[2*t+1] = sent_q[t][1];
      cand_tag[2*t]     = sent_tag_q[t][0];
      cand_tag[2*t+1]   = sent_tag_q[t][1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_q <= '0;
    end else begin
      gather_q <= gather_d;
    end
  end

  // ==========================================================================
  // Word queue
  // ==========================================================================
  logic [FRAMER_QUEUE-1:0][WORD_W-1:0] entry_data_q;
  logic [FRAMER_QUEUE-1:0][TAG_W-1:0]  entry_tag_q;
  logic [QUEUE_PTR_W-1:0]              queue_wr_q;
  logic [QUEUE_PTR_W-1:0]              queue_rd_q;
  logic [QUEUE_PTR_W:0]                queue_count_q;
  logic                                queue_read;
  logic [QUEUE_PTR_W:0]                queue_space;
  logic [CANDIDATES-1:0][2:0]          cand_rank;
  logic [CANDIDATES-1:0]               cand_accept;
  logic [2:0]                          cand_total;
  logic [2:0]                          accept_total;
  logic                                queue_overflow;

  assign queue_read  = (queue_count_q != '0);
  assign queue_space = (QUEUE_PTR_W + 1)'(FRAMER_QUEUE) - queue_count_q + (QUEUE_PTR_W + 1)'(queue_read);

  // At most four candidates are valid in one cycle, one per slot
  function automatic logic [2:0] count_ones(input logic [CANDIDATES-1:0] bits);
    logic [2:0] total;
    total = 3'd0;
    for (int i = 0; i < CANDIDATES; i++) begin
      total = total + 3'(bits[i]);
    end
    return total;
  endfunction

  always_comb begin
    cand_total = count_ones(cand_valid);
    for (int i = 0; i < CANDIDATES; i++) begin
      cand_rank[i]   = count_ones(cand_valid & CANDIDATES'((1 << i) - 1));
      cand_accept[i] = cand_valid[i] && ((QUEUE_PTR_W + 1)'(cand_rank[i]) < queue_space);
    end
    queue_overflow = ((QUEUE_PTR_W + 1)'(cand_total) > queue_space);
    accept_total   = queue_overflow ? queue_space[2:0] : cand_total;
  end

  // Accepted words are packed into four lanes in candidate order, and lane k
  // is written k places after the write pointer
  logic [SLOTS_PER_WORD-1:0][WORD_W-1:0] lane_data;
  logic [SLOTS_PER_WORD-1:0][TAG_W-1:0]  lane_tag;

  always_comb begin
    lane_data = '0;
    lane_tag  = '0;
    for (int k = 0; k < SLOTS_PER_WORD; k++) begin
      for (int i = k; i < CANDIDATES; i++) begin
        if (cand_accept[i] && (cand_rank[i] == 3'(k))) begin
          lane_data[k] = lane_data[k] | cand_data[i];
          lane_tag[k]  = lane_tag[k] | cand_tag[i];
        end
      end
    end
  end

  for (genvar e = 0; e < FRAMER_QUEUE; e++) begin : gen_entry
    logic [QUEUE_PTR_W-1:0] lane;
    logic                   entry_clk;
    logic [WORD_W-1:0]      data_q;
    logic [TAG_W-1:0]       tag_q;

    assign lane = QUEUE_PTR_W'(e) - queue_wr_q;

    flk_clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (((QUEUE_PTR_W + 1)'(lane) < (QUEUE_PTR_W + 1)'(accept_total)) || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
        tag_q  <= '0;
      end else begin
        data_q <= lane_data[lane[1:0]];
        tag_q  <= lane_tag[lane[1:0]];
      end
    end

    assign entry_data_q[e] = data_q;
    assign entry_tag_q[e]  = tag_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_wr_q            <= '0;
      queue_rd_q            <= '0;
      queue_count_q         <= '0;
      queue_overflow_toggle <= 1'b0;
    end else begin
      queue_wr_q    <= queue_wr_q + QUEUE_PTR_W'(accept_total);
      queue_rd_q    <= queue_rd_q + QUEUE_PTR_W'(queue_read);
      queue_count_q <= queue_count_q + (QUEUE_PTR_W + 1)'(accept_total) - (QUEUE_PTR_W + 1)'(queue_read);
      if (queue_overflow) begin
        queue_overflow_toggle <= !queue_overflow_toggle;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  // Slots past the count of a short word are sent as zero
  logic [WORD_W-1:0] head_data;
  logic [TAG_W-1:0]  head_tag;
  logic [WORD_W-1:0] head_masked;

  assign head_data = entry_data_q[queue_rd_q];
  assign head_tag  = entry_tag_q[queue_rd_q];

  always_comb begin
    for (int p = 0; p < SLOTS_PER_WORD; p++) begin
      head_masked[WORD_W-1-32*p -: 32] = (2'(p) <= head_tag[1:0]) ? head_data[WORD_W-1-32*p -: 32] : 32'h0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
      word_tag   <= '0;
    end else begin
      word_valid <= queue_read;
      word_data  <= head_masked;
      word_tag   <= head_tag;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The reset only disables these checks
  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < STREAMS; t++) begin : gen_check
    a_second_short : assert property (@(posedge clk) disable iff (!rst_n)
      !(cand_valid[2*t+1] && (cand_tag[2*t+1][1:0] > 2'd1)));
  end

  a_queue_count : assert property (@(posedge clk) disable iff (!rst_n)
    queue_count_q <= (QUEUE_PTR_W + 1)'(FRAMER_QUEUE));
  /* verilator lint_on SYNCASYNCNET */

endmodule
