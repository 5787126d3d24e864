// ============================================================================
// mini_scan_block.v : partition chain whose second flop gets no clock
// ============================================================================

module mini_scan_block (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;

  wire first;
  wire low;

  sg13g2_sdfrbpq_1 first_q (.CLK(clk), .D(first), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(first));
  sg13g2_sdfrbpq_1 second_q (.CLK(low), .D(first), .RESET_B(rst_n), .SCD(first), .SCE(scan_en), .Q(scan_out[0]));
  sg13g2_tielo tie (.L_LO(low));
endmodule
