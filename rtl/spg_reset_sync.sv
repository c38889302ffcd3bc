// ============================================================================
// spg_reset_sync.sv : reset synchronizer with scan bypass
// ============================================================================

module spg_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_n
);

  // Both stages sample the raw reset level, so the domain sees a synchronous
  // reset that asserts and releases on its own clock. The clock must run while
  // the reset is held.
  logic reset_first;
  logic reset_second;

  always_ff @(posedge clk) begin
    reset_first  <= rst_in_n;
    reset_second <= reset_first;
  end

  // Tester drives the reset directly in scan mode
  assign rst_n = scan_mode ? rst_in_n : reset_second;

endmodule
