// ============================================================================
// flk_line_buffer.sv : 1,024-pixel line buffer in even and odd banks
// ============================================================================

module flk_line_buffer
  import flk_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 wr_valid,
  input  logic [2*PIXEL_W-1:0] wr_pixels,
  input  logic                 wr_line_start,
  input  logic                 wr_frame_start,
  input  logic                 wr_line_lost,

  input  logic                 rd_enable,
  input  logic                 rd_line_first,
  input  logic                 rd_frame_first,
  output logic [2*PIXEL_W-1:0] rd_pixels,

  input  logic [DEPTH_W-1:0]   depth_target,
  input  logic                 restart,
  output logic [FILL_W-1:0]    fill,
  output logic                 frame_ready,
  output logic                 overflow,
  output logic                 underflow,
  output logic                 realign
);

  localparam int COUNT_W = LB_ADDR_W + 1;

  // ==========================================================================
  // Write input registers
  // ==========================================================================

  // These registers are placed beside the macros, so the long run from the
  // unpacker gets a whole cycle and the macro inputs start at a flop.
  logic                 wr_valid_q;
  logic [2*PIXEL_W-1:0] wr_pixels_q;
  logic                 wr_line_start_q;
  logic                 wr_frame_start_q;
  logic                 wr_line_lost_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_valid_q       <= 1'b0;
      wr_pixels_q      <= '0;
      wr_line_start_q  <= 1'b0;
      wr_frame_start_q <= 1'b0;
      wr_line_lost_q   <= 1'b0;
    end else begin
      wr_valid_q       <= wr_valid;
      wr_pixels_q      <= wr_pixels;
      wr_line_start_q  <= wr_line_start;
      wr_frame_start_q <= wr_frame_start;
      wr_line_lost_q   <= wr_line_lost;
    end
  end

  // ==========================================================================
  // Pointer state
  // ==========================================================================

  logic [LB_ADDR_W-1:0] wr_ptr_q;
  logic [LB_ADDR_W-1:0] rd_ptr_q;
  logic [COUNT_W-1:0]   count_q;
  logic                 reading_q;
  logic                 anchored_q;
  logic                 dropping_q;
  logic                 parity_q;
  logic                 out_parity_q;

  logic full;
  logic empty;
  logic waiting;
  logic anchor;
  logic discard;
  logic drop_run;
  logic wr_accept;
  logic wr_overflow;
  logic word_parity;
  logic line_flag;
  logic line_mark;
  logic rd_accept;
  logic rd_underflow;
  logic rd_parity;

  assign full  = count_q[COUNT_W-1];
  assign empty = (count_q == '0);

  // A waiting read side holds nothing until a frame start is written, and
  // each frame start written while it waits replaces what it held.
  assign waiting = !reading_q || restart;
  assign anchor  = waiting && wr_valid_q && wr_frame_start_q;
  assign discard = waiting && !(anchored_q && !restart);

  // Write accept
  assign drop_run    = dropping_q && !wr_line_start_q;
  assign wr_accept   = wr_valid_q && !drop_run && (!full || anchor || discard);
  assign wr_overflow = wr_valid_q && !drop_run && full && !anchor && !discard;
  assign word_parity = parity_q ^ wr_frame_start_q;

  // A line start that ends a dropped run, or that follows a line lost whole
  // at the unpacker's input queue, is stored without its flag, so a run of
  // whole lines also realigns the output. The frame-start pair that a
  // waiting read side starts from keeps its flag.
  assign line_flag = wr_line_start_q && ((!dropping_q && !wr_line_lost_q) || anchor);
  assign line_mark = wr_line_start_q && !line_flag;

  // Read accept
  assign rd_accept    = rd_enable && !empty;
  assign rd_underflow = rd_enable && empty;

  // The output's frame parity starts from the frame-start pair that it
  // anchors on and turns at the first pair of each output frame, also when
  // that pair finds the buffer empty.
  assign rd_parity = out_parity_q ^ rd_frame_first;

  // ==========================================================================
  // Read-pointer loop
  // ==========================================================================

  // Fill compare, accept and address close in one cycle by design. The
  // count is kept beside the pointers, and every increment is formed ahead
  // of the accepts, so that only selects follow them.
  logic [LB_ADDR_W-1:0] wr_ptr_inc;
  logic [LB_ADDR_W-1:0] wr_ptr_next;
  logic [LB_ADDR_W-1:0] rd_ptr_inc;
  logic [LB_ADDR_W-1:0] rd_ptr_next;
  logic [COUNT_W-1:0]   count_up;
  logic [COUNT_W-1:0]   count_down;
  logic [COUNT_W-1:0]   count_next;

  assign wr_ptr_inc  = wr_ptr_q + LB_ADDR_W'(1);
  assign rd_ptr_inc  = rd_ptr_q + LB_ADDR_W'(1);
  assign count_up    = count_q + COUNT_W'(1);
  assign count_down  = count_q - COUNT_W'(1);
  assign wr_ptr_next = wr_accept ? wr_ptr_inc : wr_ptr_q;

  always_comb begin
    if (anchor) begin
      rd_ptr_next = wr_ptr_q;
      count_next  = COUNT_W'(1);
    end else if (discard) begin
      rd_ptr_next = wr_ptr_next;
      count_next  = '0;
    end else begin
      rd_ptr_next = rd_accept ? rd_ptr_inc : rd_ptr_q;
      case ({wr_accept, rd_accept})
        2'b10:   count_next = count_up;
        2'b01:   count_next = count_down;
        default: count_next = count_q;
      endcase
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_ptr_q     <= '0;
      rd_ptr_q     <= '0;
      count_q      <= '0;
      reading_q    <= 1'b0;
      anchored_q   <= 1'b0;
      dropping_q   <= 1'b0;
      parity_q     <= 1'b0;
      out_parity_q <= 1'b0;
    end else begin
      wr_ptr_q     <= wr_ptr_next;
      rd_ptr_q     <= rd_ptr_next;
      count_q      <= count_next;
      reading_q    <= !restart && (reading_q || rd_accept);
      anchored_q   <= anchor || (anchored_q && !restart);
      if (wr_overflow) begin
        dropping_q <= 1'b1;
      end else if (wr_accept && wr_line_start_q) begin
        dropping_q <= 1'b0;
      end
      if (wr_valid_q && wr_frame_start_q) begin
        parity_q <= !parity_q;
      end
      if (anchor) begin
        out_parity_q <= parity_q;
      end else if (rd_enable) begin
        out_parity_q <= rd_parity;
      end
    end
  end

  assign fill = {count_q, 1'b0};

  assign frame_ready = !reading_q
                    && anchored_q
                    && !restart
                    && !(wr_valid_q && wr_frame_start_q)
                    && (fill >= FILL_W'(depth_target));

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [31:0] even_word;
  logic [31:0] odd_word;

  assign even_word = {line_flag, word_parity, wr_pixels_q[PIXEL_W-1:0]};
  assign odd_word  = {line_mark, word_parity, wr_pixels_q[2*PIXEL_W-1:PIXEL_W]};

  // The odd bank keeps the line starts stored without their flag, so that
  // one read off the first place of an output line also realigns. The
  // parity bit marks the frame of each stored word, and only the even
  // bank's copy is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] even_dout;
  logic [31:0] odd_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  flk_sram_2p_512x32 u_sram_even (
    .write_clk    (core_clk),
    .write_enable (wr_accept),
    .write_addr   (wr_ptr_q),
    .write_data   (even_word),
    .read_clk     (core_clk),
    .read_enable  (rd_accept),
    .read_addr    (rd_ptr_q),
    .read_data    (even_dout)
  );

  flk_sram_2p_512x32 u_sram_odd (
    .write_clk    (core_clk),
    .write_enable (wr_accept),
    .write_addr   (wr_ptr_q),
    .write_data   (odd_word),
    .read_clk     (core_clk),
    .read_enable  (rd_accept),
    .read_addr    (rd_ptr_q),
    .read_data    (odd_dout)
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // The 6.62 ns macro read leaves no room for logic, so the outputs go
  // straight into capture flops placed along each macro's pin edge.
  logic               read_ok_q1;
  logic               read_first_q1;
  logic               read_parity_q1;
  logic               read_ok_q2;
  logic               read_first_q2;
  logic               read_parity_q2;
  logic               even_start_q;
  logic               even_parity_q;
  logic               odd_mark_q;
  logic [PIXEL_W-1:0] even_pixel_q;
  logic [PIXEL_W-1:0] odd_pixel_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_ok_q1     <= 1'b0;
      read_first_q1  <= 1'b0;
      read_parity_q1 <= 1'b0;
      read_ok_q2     <= 1'b0;
      read_first_q2  <= 1'b0;
      read_parity_q2 <= 1'b0;
      even_start_q   <= 1'b0;
      even_parity_q  <= 1'b0;
      odd_mark_q     <= 1'b0;
      even_pixel_q   <= '0;
      odd_pixel_q    <= '0;
    end else begin
      read_ok_q1     <= rd_accept;
      read_first_q1  <= rd_line_first;
      read_parity_q1 <= rd_parity;
      read_ok_q2     <= read_ok_q1;
      read_first_q2  <= read_first_q1;
      read_parity_q2 <= read_parity_q1;
      even_start_q   <= even_dout[31];
      even_parity_q  <= even_dout[30];
      odd_mark_q     <= odd_dout[31];
      even_pixel_q   <= even_dout[PIXEL_W-1:0];
      odd_pixel_q    <= odd_dout[PIXEL_W-1:0];
    end
  end

  // Merge and events. A pair read realigns when it is not where the output
  // line expects it: the first pair of an output line without the flag or
  // with another frame's parity, or a line start, flagged or not, anywhere
  // else. A line lost or delayed whole before the buffer leaves every flag
  // in place and is seen by the parity at the next output frame boundary.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_pixels <= '0;
      realign   <= 1'b0;
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      rd_pixels <= read_ok_q2 ? {odd_pixel_q, even_pixel_q} : '0;
      realign   <= read_ok_q2 && ((read_first_q2 != even_start_q)
                                   || (read_first_q2 && (read_parity_q2 != even_parity_q))
                                   || odd_mark_q);
      overflow  <= wr_overflow;
      underflow <= rd_underflow;
    end
  end

endmodule
