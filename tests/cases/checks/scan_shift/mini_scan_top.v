// ============================================================================
// mini_scan_top.v : two-chain top for the scan shift test
// ============================================================================

module mini_scan_top (scan_clk, rst_n, scan_mode, scan_en, scan_in, scan_out);
  input scan_clk;
  input rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire clk_buffered;
  wire top_first;
  wire top_inverted;

  sg13g2_buf_1 clk_buf (.A(scan_clk), .X(clk_buffered));
  sg13g2_sdfrbpq_1 top_first_q (.CLK(clk_buffered), .D(top_first), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(top_first));
  sg13g2_inv_1 chain_invert (.A(top_first), .Y(top_inverted));
  sg13g2_sdfrbpq_1 top_second_q (.CLK(clk_buffered), .D(top_inverted), .RESET_B(rst_n), .SCD(top_inverted), .SCE(scan_en), .Q(scan_out[0]));
  mini_scan_block u_block0 (.clk(clk_buffered), .rst_n(rst_n), .scan_en(scan_en), .scan_in({scan_in[1]}), .scan_out({scan_out[1]}));
endmodule
