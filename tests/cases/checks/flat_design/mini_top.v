// ============================================================================
// mini_top.v : top with two partitions for the flat timing tests
// ============================================================================

module mini_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire clk_top;
  wire d_q;
  wire middle;
  wire last;
  wire one;

  sg13g2_buf_4 clk_root_buf (.A(clk), .X(clk_root));
  sg13g2_buf_4 clk_top_buf (.A(clk_root), .X(clk_top));
  sg13g2_dfrbpq_1 in_q (.CLK(clk_top), .D(d), .RESET_B(one), .Q(d_q));
  mini_block u_block0 (.clk(clk_root), .d(d_q), .q(middle));
  mini_block u_block1 (.clk(clk_root), .d(middle), .q(last));
  sg13g2_dfrbpq_1 out_q (.CLK(clk_top), .D(last), .RESET_B(one), .Q(q));
  sg13g2_tiehi tie (.L_HI(one));
endmodule
