// ============================================================================
// flk_clock_mux.sv : functional or scan clock select
// ============================================================================

module flk_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
