// ============================================================================
// flk_axi_regs.sv : AXI4-Lite slave and core register file
// ============================================================================

module flk_axi_regs
  import flk_pkg::*;
(
  input  logic                              aclk,
  input  logic                              axi_rst_n,

  // Addresses are word aligned, bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]             s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              s_axi_awvalid,
  output logic                              s_axi_awready,
  input  logic [31:0]                       s_axi_wdata,
  input  logic [3:0]                        s_axi_wstrb,
  input  logic                              s_axi_wvalid,
  output logic                              s_axi_wready,
  output logic [1:0]                        s_axi_bresp,
  output logic                              s_axi_bvalid,
  input  logic                              s_axi_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_ADDR_W-1:0]             s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                              s_axi_arvalid,
  output logic                              s_axi_arready,
  output logic [31:0]                       s_axi_rdata,
  output logic [1:0]                        s_axi_rresp,
  output logic                              s_axi_rvalid,
  input  logic                              s_axi_rready,

  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              access_rst_n,
  input  logic                              link_rst_n,
  input  logic                              scan_en,

  input  logic                              mtp_locked,
  input  logic                              framer_overflow_toggle,
  input  logic                              fifo_overflow_toggle,
  input  logic                              vcpt_arm_ack,
  input  logic                              vcpt_load_ack,
  output logic                              vcpt_arm_req,
  output logic                              vcpt_load_req,
  output logic                              core_ready,
  output vcpt_t                             vcpt_pending,
  output vcpt_t                             vcpt_active,

  output logic                              master_sel,
  input  logic                              vsync_lost,
  input  logic [REF_COUNT_W-1:0]            ref_period,

  input  logic [STREAMS-1:0]                sts_msa_valid,
  input  logic [STREAMS-1:0]                sts_locked,
  input  logic [STREAMS-1:0]                sts_out_of_window,
  input  logic [STREAMS-1:0][3:0]           sts_events,
  input  logic [STREAMS-1:0][FILL_W-1:0]    sts_fill,
  input  logic [STREAMS-1:0][15:0]          sts_phase_error,
  input  logic [STREAMS-1:0][MVID_W-1:0]    sts_mvid,
  input  logic [STREAMS-1:0][MVID_W-1:0]    sts_nvid,

  output logic [STREAMS-1:0]                cfg_enable,
  output logic [STREAMS-1:0]                cfg_lock_enable,
  output logic [STREAMS-1:0]                cfg_loop_open,
  output logic [STREAMS-1:0][NCO_W-1:0]     cfg_nco_inc,
  output logic [STREAMS-1:0][DEPTH_W-1:0]   cfg_depth_target,
  output logic [STREAMS-1:0][3:0]           cfg_kp,
  output logic [STREAMS-1:0][3:0]           cfg_ki
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // The core side's answer is held for CONFIRM_CYCLES aclk cycles, and it
  // becomes SLVERR if core_up_sync falls meanwhile. A core reset that came
  // before the answer was sampled reaches core_up_sync within this time.
  localparam int CONFIRM_CYCLES = 3;

  // ==========================================================================
  // AXI transfer on aclk
  // ==========================================================================
  typedef enum logic [2:0] {
    A_IDLE,
    A_WRITE_ACCEPT,
    A_READ_ACCEPT,
    A_REQUEST,
    A_CONFIRM,
    A_RESPONSE
  } axi_state_t;

  axi_state_t              axi_state_q;
  logic                    core_up_sync;
  logic                    core_ack;
  logic                    core_error_q;
  logic [31:0]             core_rdata_q;
  logic                    request_q;
  logic                    access_write_q;
  logic [AXI_ADDR_W-1:2]   access_addr_q;
  logic [31:0]             access_wdata_q;
  logic [3:0]              access_wstrb_q;
  logic [1:0]              confirm_q;
  logic                    error_q;
  logic                    write_start;
  logic                    read_start;
  logic                    write_accept;
  logic                    read_accept;

  flk_sync u_sync_core_ready (
    .clk   (aclk),
    .rst_n (axi_rst_n),
    .d     (core_ready),
    .q     (core_up_sync)
  );

  // A write needs address and data together, and goes before a read
  // offered in the same cycle
  assign write_start  = (axi_state_q == A_IDLE) && core_up_sync && !core_ack &&
                        s_axi_awvalid && s_axi_wvalid;
  assign read_start   = (axi_state_q == A_IDLE) && core_up_sync && !core_ack &&
                        s_axi_arvalid && !(s_axi_awvalid && s_axi_wvalid);
  assign write_accept = (axi_state_q == A_WRITE_ACCEPT) && s_axi_awready &&
                        s_axi_awvalid && s_axi_wvalid;
  assign read_accept  = (axi_state_q == A_READ_ACCEPT) && s_axi_arready && s_axi_arvalid;

  // A core reset lowers the readies only through core_up_sync, so that they
  // change at aclk edges and the master sees the handshake that the slave takes.
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      s_axi_awready <= write_start;
      s_axi_wready  <= write_start;
      s_axi_arready <= read_start;
    end
  end

  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_state_q    <= A_IDLE;
      request_q      <= 1'b0;
      confirm_q      <= '0;
      error_q        <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= RESP_OKAY;
      s_axi_rvalid   <= 1'b0;
      s_axi_rresp    <= RESP_OKAY;
      s_axi_rdata    <= '0;
    end else begin
      case (axi_state_q)
        A_IDLE: begin
          if (write_start) begin
            axi_state_q <= A_WRITE_ACCEPT;
          end else if (read_start) begin
            axi_state_q <= A_READ_ACCEPT;
          end
        end
        A_WRITE_ACCEPT: begin
          if (write_accept) begin
            request_q   <= 1'b1;
            axi_state_q <= A_REQUEST;
          end else begin
            axi_state_q <= A_IDLE;
          end
        end
        A_READ_ACCEPT: begin
          if (read_accept) begin
            request_q   <= 1'b1;
            axi_state_q <= A_REQUEST;
          end else begin
            axi_state_q <= A_IDLE;
          end
        end
        A_REQUEST: begin
          if (!core_up_sync) begin
            request_q   <= 1'b0;
            error_q     <= 1'b1;
            s_axi_rdata <= '0;
            confirm_q   <= 2'(CONFIRM_CYCLES - 1);
            axi_state_q <= A_CONFIRM;
          end else if (core_ack) begin
            request_q   <= 1'b0;
            error_q     <= core_error_q;
            s_axi_rdata <= core_rdata_q;
            confirm_q   <= '0;
            axi_state_q <= A_CONFIRM;
          end
        end
        A_CONFIRM: begin
          confirm_q <= confirm_q + 2'd1;
          if (!core_up_sync) begin
            error_q     <= 1'b1;
            s_axi_rdata <= '0;
          end
          if (confirm_q == 2'(CONFIRM_CYCLES - 1)) begin
            if (access_write_q) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp  <= (error_q || !core_up_sync) ? RESP_SLVERR : RESP_OKAY;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp  <= (error_q || !core_up_sync) ? RESP_SLVERR : RESP_OKAY;
            end
            axi_state_q <= A_RESPONSE;
          end
        end
        A_RESPONSE: begin
          if (s_axi_bvalid && s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            axi_state_q  <= A_IDLE;
          end
          if (s_axi_rvalid && s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            axi_state_q  <= A_IDLE;
          end
        end
        default: begin
          axi_state_q <= A_IDLE;
        end
      endcase
    end
  end

  // The access registers are loaded before every use and have no reset, so
  // that aresetn cannot change them under an access that the core side executes.
  always_ff @(posedge aclk) begin
    if (write_accept) begin
      access_write_q <= 1'b1;
      access_addr_q  <= s_axi_awaddr[AXI_ADDR_W-1:2];
      access_wdata_q <= s_axi_wdata;
      access_wstrb_q <= s_axi_wstrb;
    end else if (read_accept) begin
      access_write_q <= 1'b0;
      access_addr_q  <= s_axi_araddr[AXI_ADDR_W-1:2];
    end
  end

  // ==========================================================================
  // Access on core_clk
  // ==========================================================================
  // aclk is core_clk divided by 2 and timed against it, so the request and
  // the captured access are read here without synchronizers. aresetn clears
  // request_q at any moment, so the states are a Gray-coded ring and each
  // step that reads request_q changes one bit.
  typedef enum logic [1:0] {
    C_IDLE    = 2'b00,
    C_EXECUTE = 2'b01,
    C_ANSWER  = 2'b11,
    C_WAIT    = 2'b10
  } core_state_t;

  core_state_t core_state_q;
  logic        execute;
  logic        write_now;

  assign execute   = (core_state_q == C_EXECUTE);
  assign write_now = execute && access_write_q;
  assign core_ack  = (core_state_q == C_WAIT);

  // Address decode
  logic [3:0] addr_region;
  logic [5:0] addr_word;
  logic [1:0] addr_stream;
  logic [5:0] addr_offset;
  logic       in_global;
  logic       in_pending;
  logic       in_active;
  logic       in_stream;

  assign addr_region = access_addr_q[11:8];
  assign addr_word   = access_addr_q[7:2];
  assign addr_stream = access_addr_q[7:6];
  assign addr_offset = {access_addr_q[5:2], 2'b00};
  assign in_global   = (addr_region == REG_ID[11:8]);
  assign in_pending  = (addr_region == REG_VCPT_PEND[11:8]);
  assign in_active   = (addr_region == REG_VCPT_ACT[11:8]);
  assign in_stream   = (addr_region == REG_STREAM[11:8]);

  // Byte lanes of the write
  function automatic logic [31:0] merge(input logic [31:0] old_value);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = access_wstrb_q[b] ? access_wdata_q[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  logic [3:0] clear_bits;

  assign clear_bits = access_wdata_q[3:0] & {4{access_wstrb_q[0]}};

  // ==========================================================================
  // Crossings from rx_ls_clk
  // ==========================================================================
  logic       mtp_locked_sync;
  logic       arm_ack_sync;
  logic       load_ack_sync;
  logic [1:0] toggle_sync;
  logic [1:0] toggle_prev_q;
  logic [1:0] settle_q;
  logic [1:0] link_event;

  flk_sync u_sync_mtp_locked (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (mtp_locked),
    .q     (mtp_locked_sync)
  );

  flk_sync u_sync_arm_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (vcpt_arm_ack),
    .q     (arm_ack_sync)
  );

  flk_sync u_sync_load_ack (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (vcpt_load_ack),
    .q     (load_ack_sync)
  );

  // The toggles restart from 0 with the rx domain, so their edge detection
  // is reset with it and waits for the synchronizer to fill.
  flk_sync #(.WIDTH(2)) u_sync_link_events (
    .clk   (core_clk),
    .rst_n (link_rst_n),
    .d     ({fifo_overflow_toggle, framer_overflow_toggle}),
    .q     (toggle_sync)
  );

  always_ff @(posedge core_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      toggle_prev_q <= '0;
      settle_q      <= '0;
    end else begin
      toggle_prev_q <= toggle_sync;
      if (settle_q != 2'd3) begin
        settle_q <= settle_q + 2'd1;
      end
    end
  end

  assign link_event = (settle_q == 2'd3) ? (toggle_sync ^ toggle_prev_q) : 2'b00;

  // ==========================================================================
  // Global registers
  // ==========================================================================
  logic       master_sel_q;
  logic [1:0] events_q;
  logic       arm_q;
  logic       load_q;
  logic       live_q;
  logic       arm_hold_q;
  logic       load_hold_q;
  logic       arm_done;
  logic       load_done;
  logic       table_busy;
  logic       write_ctrl;
  logic       write_events;
  logic       write_vcpt_ctrl;
  logic       write_arm;
  logic       write_load;

  assign write_ctrl      = write_now && in_global && (addr_word == REG_CTRL[7:2]) && access_wstrb_q[0];
  assign write_events    = write_now && in_global && (addr_word == REG_EVENTS[7:2]);
  assign write_vcpt_ctrl = write_now && in_global && (addr_word == REG_VCPT_CTRL[7:2]) && access_wstrb_q[0];
  assign write_arm       = write_vcpt_ctrl && access_wdata_q[0];
  assign write_load      = write_vcpt_ctrl && access_wdata_q[1];
  assign arm_done        = arm_ack_sync && !arm_hold_q;
  assign load_done       = load_ack_sync && !load_hold_q;
  assign table_busy      = arm_q || load_q;

  // Each request is a four-phase handshake with the framer. A request is
  // raised again only after the framer's acknowledgement has fallen.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      master_sel_q  <= 1'b0;
      events_q      <= '0;
      arm_q         <= 1'b0;
      load_q        <= 1'b0;
      live_q        <= 1'b0;
      arm_hold_q    <= 1'b0;
      load_hold_q   <= 1'b0;
      vcpt_arm_req  <= 1'b0;
      vcpt_load_req <= 1'b0;
      core_ready    <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (write_ctrl) begin
        master_sel_q <= access_wdata_q[0];
      end
      events_q <= (events_q & ~(write_events ? clear_bits[1:0] : 2'b00)) | link_event;

      arm_q  <= (arm_q && !arm_done) || write_arm;
      load_q <= (load_q && !load_done) || write_load;
      if (arm_done) begin
        live_q <= !live_q;
      end
      if (arm_done) begin
        arm_hold_q <= 1'b1;
      end else if (!arm_ack_sync) begin
        arm_hold_q <= 1'b0;
      end
      if (load_done) begin
        load_hold_q <= 1'b1;
      end else if (!load_ack_sync) begin
        load_hold_q <= 1'b0;
      end
      vcpt_arm_req  <= arm_q && !arm_hold_q && !arm_done;
      vcpt_load_req <= load_q && !load_hold_q && !load_done;
    end
  end

  assign master_sel = master_sel_q;

  // ==========================================================================
  // VC payload table copies
  // ==========================================================================
  logic  pending_write;
  logic  pending_clk;
  logic  active_clk;
  vcpt_t pending_q;
  vcpt_t active_q;

  assign pending_write = write_now && in_pending && !table_busy && access_wstrb_q[0] && (addr_word != 6'd0);

  // Each clock gate is held open during reset, so that a two-state
  // simulation also clears the registers behind it.
  flk_clock_gate u_cg_pending (
    .clk       (core_clk),
    .enable    (pending_write || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_q <= '0;
    end else begin
      for (int k = 1; k < MTP_SLOTS; k++) begin
        if (addr_word == 6'(k)) begin
          pending_q[k] <= access_wdata_q[VCPT_ENTRY_W-1:0];
        end
      end
    end
  end

  flk_clock_gate u_cg_active (
    .clk       (core_clk),
    .enable    (arm_done || load_done || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      active_q <= '0;
    end else begin
      active_q <= pending_q;
    end
  end

  assign vcpt_pending = pending_q;
  assign vcpt_active  = active_q;

  // ==========================================================================
  // Stream registers
  // ==========================================================================
  logic [STREAMS-1:0][2:0]          stream_ctrl_q;
  logic [STREAMS-1:0][NCO_W-1:0]    nco_inc_q;
  logic [STREAMS-1:0][DEPTH_W-1:0]  depth_q;
  logic [STREAMS-1:0][3:0]          kp_q;
  logic [STREAMS-1:0][3:0]          ki_q;
  logic [STREAMS-1:0][3:0]          stream_events_q;
  logic [STREAMS-1:0]               msa_valid_q;
  logic [STREAMS-1:0]               locked_q;
  logic [STREAMS-1:0]               out_of_window_q;
  logic [STREAMS-1:0][3:0]          events_in_q;
  logic [STREAMS-1:0][FILL_W-1:0]   fill_q;
  logic [STREAMS-1:0][15:0]         phase_q;
  logic [STREAMS-1:0][MVID_W-1:0]   mvid_q;
  logic [STREAMS-1:0][MVID_W-1:0]   nvid_q;

  for (genvar n = 0; n < STREAMS; n++) begin : gen_stream
    logic               selected;
    logic               config_write;
    logic               config_clk;
    logic               write_events_n;
    logic [2:0]         ctrl_q;
    logic [NCO_W-1:0]   nco_q;
    logic [DEPTH_W-1:0] target_q;
    logic [3:0]         gain_kp_q;
    logic [3:0]         gain_ki_q;

    assign selected       = write_now && in_stream && (addr_stream == 2'(n));
    assign config_write   = selected && (addr_offset inside {S_CTRL, S_NCO_INC_LO, S_NCO_INC_HI, S_DEPTH, S_GAIN});
    assign write_events_n = selected && (addr_offset == S_EVENTS);

    flk_clock_gate u_cg_config (
      .clk       (core_clk),
      .enable    (config_write || !core_rst_n),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ctrl_q    <= '0;
        nco_q     <= '0;
        target_q  <= DEPTH_RESET;
        gain_kp_q <= KP_RESET;
        gain_ki_q <= KI_RESET;
      end else begin
        case (addr_offset)
          S_CTRL: begin
            if (access_wstrb_q[0]) begin
              ctrl_q <= access_wdata_q[2:0];
            end
          end
          S_NCO_INC_LO: begin
            nco_q[31:0] <= merge(nco_q[31:0]);
          end
          S_NCO_INC_HI: begin
            if (access_wstrb_q[0]) begin
              nco_q[NCO_W-1:32] <= access_wdata_q[7:0];
            end
          end
          S_DEPTH: begin
            if (access_wstrb_q[1]) begin
              target_q[DEPTH_W-1:8] <= access_wdata_q[DEPTH_W-1:8];
            end
            if (access_wstrb_q[0]) begin
              target_q[7:0] <= access_wdata_q[7:0];
            end
          end
          S_GAIN: begin
            if (access_wstrb_q[0]) begin
              gain_kp_q <= access_wdata_q[3:0];
            end
            if (access_wstrb_q[1]) begin
              gain_ki_q <= access_wdata_q[11:8];
            end
          end
          default: begin
          end
        endcase
      end
    end

    assign stream_ctrl_q[n] = ctrl_q;
    assign nco_inc_q[n]     = nco_q;
    assign depth_q[n]       = target_q;
    assign kp_q[n]          = gain_kp_q;
    assign ki_q[n]          = gain_ki_q;

    // Status arrives registered, and events stay set until cleared
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        msa_valid_q[n]      <= 1'b0;
        locked_q[n]         <= 1'b0;
        out_of_window_q[n]  <= 1'b0;
        events_in_q[n]      <= '0;
        fill_q[n]           <= '0;
        phase_q[n]          <= '0;
        mvid_q[n]           <= '0;
        nvid_q[n]           <= '0;
        stream_events_q[n]  <= '0;
        cfg_lock_enable[n]  <= 1'b0;
      end else begin
        msa_valid_q[n]     <= sts_msa_valid[n];
        locked_q[n]        <= sts_locked[n];
        out_of_window_q[n] <= sts_out_of_window[n];
        events_in_q[n]     <= sts_events[n];
        fill_q[n]          <= sts_fill[n];
        phase_q[n]         <= sts_phase_error[n];
        mvid_q[n]          <= sts_mvid[n];
        nvid_q[n]          <= sts_nvid[n];
        stream_events_q[n] <= (stream_events_q[n] & ~(write_events_n ? clear_bits : 4'h0)) | events_in_q[n];
        // Stream 0 runs free while it is the reference
        cfg_lock_enable[n] <= stream_ctrl_q[n][1] && !((n == 0) && master_sel_q);
      end
    end

    assign cfg_enable[n]       = stream_ctrl_q[n][0];
    assign cfg_loop_open[n]    = stream_ctrl_q[n][2];
    assign cfg_nco_inc[n]      = nco_inc_q[n];
    assign cfg_depth_target[n] = depth_q[n];
    assign cfg_kp[n]           = kp_q[n];
    assign cfg_ki[n]           = ki_q[n];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  // The read is split over two core cycles: the first selects within each
  // group and the second between groups.
  logic [31:0]              global_value;
  logic [VCPT_ENTRY_W-1:0]  pending_value;
  logic [VCPT_ENTRY_W-1:0]  active_value;
  logic [STREAMS-1:0][31:0] stream_value;
  logic [31:0]              group_global_q;
  logic [VCPT_ENTRY_W-1:0]  group_pending_q;
  logic [VCPT_ENTRY_W-1:0]  group_active_q;
  logic [31:0]              group_stream_q;
  logic [31:0]              read_value;

  always_comb begin
    global_value = '0;
    case ({addr_word, 2'b00})
      REG_ID[7:0]:         global_value = REG_ID_VALUE;
      REG_CTRL[7:0]:       global_value = {31'h0, master_sel_q};
      REG_STATUS[7:0]:     global_value = {30'h0, vsync_lost, mtp_locked_sync};
      REG_EVENTS[7:0]:     global_value = {30'h0, events_q};
      REG_VCPT_CTRL[7:0]:  global_value = {29'h0, live_q, 1'b0, arm_q};
      REG_REF_PERIOD[7:0]: global_value = {8'h0, ref_period};
      default:             global_value = '0;
    endcase
  end

  always_comb begin
    pending_value = '0;
    active_value  = '0;
    for (int k = 1; k < MTP_SLOTS; k++) begin
      if (addr_word == 6'(k)) begin
        pending_value = pending_q[k];
        active_value  = active_q[k];
      end
    end
  end

  always_comb begin
    for (int n = 0; n < STREAMS; n++) begin
      case (addr_offset)
        S_CTRL:       stream_value[n] = {29'h0, stream_ctrl_q[n]};
        S_STATUS:     stream_value[n] = {29'h0, out_of_window_q[n], locked_q[n], msa_valid_q[n]};
        S_EVENTS:     stream_value[n] = {28'h0, stream_events_q[n]};
        S_NCO_INC_LO: stream_value[n] = nco_inc_q[n][31:0];
        S_NCO_INC_HI: stream_value[n] = {24'h0, nco_inc_q[n][NCO_W-1:32]};
        S_DEPTH:      stream_value[n] = {22'h0, depth_q[n]};
        S_GAIN:       stream_value[n] = {20'h0, ki_q[n], 4'h0, kp_q[n]};
        S_PHASE:      stream_value[n] = {16'h0, phase_q[n]};
        S_FILL:       stream_value[n] = {21'h0, fill_q[n]};
        S_MVID:       stream_value[n] = {8'h0, mvid_q[n]};
        S_NVID:       stream_value[n] = {8'h0, nvid_q[n]};
        default:      stream_value[n] = '0;
      endcase
    end
  end

  always_comb begin
    read_value = '0;
    if (in_global) begin
      read_value = group_global_q;
    end else if (in_pending) begin
      read_value = {29'h0, group_pending_q};
    end else if (in_active) begin
      read_value = {29'h0, group_active_q};
    end else if (in_stream) begin
      read_value = group_stream_q;
    end
  end

  // ==========================================================================
  // Core handshake
  // ==========================================================================
  // access_rst_n is asserted only while aresetn and core_rst_n are both
  // asserted. With one of them alone the access in progress runs to C_WAIT,
  // and the aclk side never sees its answer change between clock edges.
  always_ff @(posedge core_clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      core_state_q    <= C_IDLE;
      core_error_q    <= 1'b0;
      core_rdata_q    <= '0;
      group_global_q  <= '0;
      group_pending_q <= '0;
      group_active_q  <= '0;
      group_stream_q  <= '0;
    end else begin
      case (core_state_q)
        C_IDLE: begin
          if (request_q) begin
            core_state_q <= C_EXECUTE;
          end
        end
        C_EXECUTE: begin
          group_global_q  <= global_value;
          group_pending_q <= pending_value;
          group_active_q  <= active_value;
          group_stream_q  <= stream_value[addr_stream];
          core_error_q    <= access_write_q && in_pending && table_busy;
          core_state_q    <= C_ANSWER;
        end
        C_ANSWER: begin
          core_rdata_q <= access_write_q ? 32'h0 : read_value;
          core_state_q <= C_WAIT;
        end
        C_WAIT: begin
          if (!request_q) begin
            core_state_q <= C_IDLE;
          end
        end
        default: begin
          core_state_q <= C_IDLE;
        end
      endcase
    end
  end

endmodule
