// ============================================================================
// failing_tb.sv : a unit bench that reports a failure
// ============================================================================

module failing_tb;

  initial begin
    $display("MISMATCH the bench runs' check must see this run fail");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
