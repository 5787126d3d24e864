// ============================================================================
// flk_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module flk_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [1:0] sync_q;

  // Asserted at once, released after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_q <= 2'b00;
    end else begin
      sync_q <= {sync_q[0], 1'b1};
    end
  end

  // Shifting must never reset the domain, so the port reset goes straight through
  assign rst_sync_n = scan_mode ? rst_n : sync_q[1];

endmodule
