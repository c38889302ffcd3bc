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

  // In scan mode the second stage takes the tester's reset directly. The
  // domain then sees it one clock later from a register, so no path runs
  // from the port through a bypass gate to every register of the domain.
  always_ff @(posedge clk) begin
    reset_first  <= rst_in_n;
    reset_second <= scan_mode ? rst_in_n : reset_first;
  end

  assign rst_n = reset_second;

endmodule
