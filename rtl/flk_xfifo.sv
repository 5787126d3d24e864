// ============================================================================
// flk_xfifo.sv : rx_ls_clk to core_clk word FIFO
// ============================================================================

module flk_xfifo
  import flk_pkg::*;
(
  input  logic              scan_en,

  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_valid,
  input  logic [WORD_W-1:0] wr_data,
  input  logic [TAG_W-1:0]  wr_tag,
  output logic              wr_overflow_toggle,

  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_enable,
  output logic              rd_empty,
  output logic              rd_valid,
  output logic [WORD_W-1:0] rd_data,
  output logic [TAG_W-1:0]  rd_tag
);

  localparam int PTR_W = XFIFO_ADDR_W + 1;

  logic [PTR_W-1:0] wr_ptr_q;
  logic [PTR_W-1:0] wr_gray_q;
  logic [PTR_W-1:0] rd_ptr_q;
  logic [PTR_W-1:0] rd_gray_q;
  logic [PTR_W-1:0] wr_gray_sync;
  logic [PTR_W-1:0] rd_gray_sync;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic             full;
  logic             write;
  logic [PTR_W-1:0] wr_ptr_next;

  flk_sync #(.WIDTH(PTR_W)) u_sync_rd_gray (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_sync)
  );

  assign full        = (wr_gray_q == {~rd_gray_sync[PTR_W-1:PTR_W-2], rd_gray_sync[PTR_W-3:0]});
  assign write       = wr_valid && !full;
  assign wr_ptr_next = wr_ptr_q + PTR_W'(1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr_q           <= '0;
      wr_gray_q          <= '0;
      wr_overflow_toggle <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr_q  <= wr_ptr_next;
        wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
      if (wr_valid && full) begin
        wr_overflow_toggle <= !wr_overflow_toggle;
      end
    end
  end

  // ==========================================================================
  // Data slices
  // ==========================================================================
  logic             read;
  logic [WORD_W-1:0] sram_data;

  for (genvar slice = 0; slice < XFIFO_SLICES; slice++) begin : gen_slice
    flk_sram_2p_256x32 u_sram_slice (
      .write_clk    (wr_clk),
      .write_enable (write),
      .write_addr   (wr_ptr_q[XFIFO_ADDR_W-1:0]),
      .write_data   (wr_data[32*slice +: 32]),
      .read_clk     (rd_clk),
      .read_enable  (read),
      .read_addr    (rd_ptr_q[XFIFO_ADDR_W-1:0]),
      .read_data    (sram_data[32*slice +: 32])
    );
  end

  // ==========================================================================
  // Tags
  // ==========================================================================
  // Each entry is written on rx_ls_clk and read on core_clk only after its
  // write pointer has crossed, so it is stable whenever it is selected.
  logic [XFIFO_DEPTH-1:0][TAG_W-1:0] tag_q;

  for (genvar e = 0; e < XFIFO_DEPTH; e++) begin : gen_tag
    logic             tag_clk;
    logic [TAG_W-1:0] entry_q;

    // Each clock gate is held open during reset, so that a two-state
    // simulation also clears the registers behind it.
    flk_clock_gate u_cg_tag (
      .clk       (wr_clk),
      .enable    ((write && (wr_ptr_q[XFIFO_ADDR_W-1:0] == XFIFO_ADDR_W'(e))) || !wr_rst_n),
      .scan_en   (scan_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= wr_tag;
      end
    end

    assign tag_q[e] = entry_q;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [PTR_W-1:0] rd_ptr_next;
  logic             read_q;
  logic [TAG_W-1:0] tag_stage_q;

  flk_sync #(.WIDTH(PTR_W)) u_sync_wr_gray (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_sync)
  );

  assign rd_empty    = (rd_gray_q == wr_gray_sync);
  assign read        = rd_enable && !rd_empty;
  assign rd_ptr_next = rd_ptr_q + PTR_W'(1);

  // The macro output holds between reads, so the capture runs every cycle
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr_q    <= '0;
      rd_gray_q   <= '0;
      read_q      <= 1'b0;
      tag_stage_q <= '0;
      rd_valid    <= 1'b0;
      rd_data     <= '0;
      rd_tag      <= '0;
    end else begin
      if (read) begin
        rd_ptr_q  <= rd_ptr_next;
        rd_gray_q <= rd_ptr_next ^ (rd_ptr_next >> 1);
      end
      read_q      <= read;
      tag_stage_q <= tag_q[rd_ptr_q[XFIFO_ADDR_W-1:0]];
      rd_valid    <= read_q;
      rd_data     <= sram_data;
      rd_tag      <= tag_stage_q;
    end
  end

endmodule
