// ============================================================================
// mini_block.v : two-flop partition for the flat timing tests
// ============================================================================

module mini_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire first;
  wire inverted;
  wire one;

  sg13g2_buf_4 clk_buf (.A(clk), .X(clk_leaf));
  sg13g2_dfrbpq_1 first_q (.CLK(clk_leaf), .D(d), .RESET_B(one), .Q(first));
  sg13g2_inv_1 invert (.A(first), .Y(inverted));
  sg13g2_dfrbpq_1 second_q (.CLK(clk_leaf), .D(inverted), .RESET_B(one), .Q(q));
  sg13g2_tiehi tie (.L_HI(one));
endmodule
