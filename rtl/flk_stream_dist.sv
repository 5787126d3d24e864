// ============================================================================
// flk_stream_dist.sv : FIFO words to the four partitions
// ============================================================================

module flk_stream_dist
  import flk_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic                             fifo_empty,
  output logic                             fifo_read,
  input  logic                             fifo_valid,
  input  logic [WORD_W-1:0]                fifo_data,
  input  logic [TAG_W-1:0]                 fifo_tag,

  output logic [STREAMS-1:0]               in_valid,
  output logic [STREAMS-1:0][IN_TAG_W-1:0] in_tag,
  output logic [STREAMS-1:0][WORD_W-1:0]   in_data
);

  // No back-pressure: a partition takes every word of its stream
  assign fifo_read = !fifo_empty;

  for (genvar n = 0; n < STREAMS; n++) begin : gen_part
    logic                mine;
    logic                word_clk;
    logic [IN_TAG_W-1:0] tag_q;
    logic [WORD_W-1:0]   data_q;

    assign mine = fifo_valid && (fifo_tag[TAG_W-1:IN_TAG_W] == 2'(n));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        in_valid[n] <= 1'b0;
      end else begin
        in_valid[n] <= mine;
      end
    end

    // Each clock gate is held open during reset, so that a two-state
    // simulation also clears the registers behind it.
    flk_clock_gate u_cg_word (
      .clk       (clk),
      .enable    (mine || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q  <= '0;
        data_q <= '0;
      end else begin
        tag_q  <= fifo_tag[IN_TAG_W-1:0];
        data_q <= fifo_data;
      end
    end

    assign in_tag[n]  = tag_q;
    assign in_data[n] = data_q;
  end

endmodule
