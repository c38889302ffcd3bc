// ============================================================================
// spg_ssc.sv : spread-spectrum triangle engine
// ============================================================================

module spg_ssc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] peak,
  input  logic [19:0] slope,
  input  logic        restart,
  input  logic        running,
  output logic [17:0] ssc_frac,
  output logic        turn
);

  // --------------------------------------------------------------------------
  // Settings copy
  // --------------------------------------------------------------------------
  // The peak test L + SLOPE >= PEAK x 256 is done as L >= PEAK x 256 - SLOPE
  // so the step needs one carry chain. The copies keep the three values in
  // step after a register write.
  logic [25:0] peak_level;
  logic [19:0] step;
  logic [26:0] rise_limit;

  always_ff @(posedge clk) begin
    peak_level <= {peak, 8'd0};
    step       <= slope;
    rise_limit <= {1'b0, peak, 8'd0} - {7'd0, slope};
  end

  // --------------------------------------------------------------------------
  // Triangle
  // --------------------------------------------------------------------------
  logic [25:0] level;
  logic        falling;
  logic        at_peak;
  logic        at_zero;

  assign at_peak = rise_limit[26] || level >= rise_limit[25:0];
  assign at_zero = level <= {6'd0, step};

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      level   <= '0;
      falling <= 1'b0;
      turn    <= 1'b0;
    end else if (running) begin
      turn <= falling && at_zero;
      if (!falling) begin
        if (at_peak) begin
          level   <= peak_level;
          falling <= 1'b1;
        end else begin
          level <= level + 26'(step);
        end
      end else begin
        if (at_zero) begin
          level   <= '0;
          falling <= 1'b0;
        end else begin
          level <= level - 26'(step);
        end
      end
    end else begin
      turn <= 1'b0;
    end
  end

  assign ssc_frac = level[25:8];

endmodule
