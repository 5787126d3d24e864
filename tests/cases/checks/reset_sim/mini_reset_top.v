// ============================================================================
// mini_reset_top.v : top whose ready output never leaves X
// ============================================================================

module mini_reset_top (clk, rst_n, ready, valid, data);
  input clk;
  input rst_n;
  output ready;
  output valid;
  output [1:0] data;

  wire one;

  sg13g2_dfrbpq_1 ready_q (.CLK(clk), .D(ready), .RESET_B(one), .Q(ready));
  sg13g2_dfrbpq_1 valid_q (.CLK(clk), .D(valid), .RESET_B(rst_n), .Q(valid));
  sg13g2_dfrbpq_1 data_q0 (.CLK(clk), .D(data[0]), .RESET_B(one), .Q(data[0]));
  sg13g2_dfrbpq_1 data_q1 (.CLK(clk), .D(data[0]), .RESET_B(one), .Q(data[1]));
  sg13g2_tiehi tie (.L_HI(one));
endmodule
