// ============================================================================
// spg_interp.sv : fractional interpolation and DAC code clamp
// ============================================================================

module spg_interp (
  input  logic              clk,
  input  logic signed [8:0] level,
  input  logic signed [9:0] slope,
  input  logic [3:0]        fraction,
  input  logic [5:0]        offset,
  output logic [5:0]        code
);

  // floor((16 y(n) + f d) / 16) = y(n) + floor(f d / 16), and the arithmetic
  // shift of f d rounds toward minus infinity as required.
  logic signed [14:0] ramp_full;
  logic signed [9:0]  ramp_q;
  logic signed [9:0]  base_q;
  logic signed [10:0] total;

  // --------------------------------------------------------------------------
  // Ramp and base
  // --------------------------------------------------------------------------
  assign ramp_full = slope * $signed({1'b0, fraction});

  always_ff @(posedge clk) begin
    ramp_q <= ramp_full[13:4];
    base_q <= 10'(level) + $signed({4'b0000, offset});
  end

  // --------------------------------------------------------------------------
  // Clamp
  // --------------------------------------------------------------------------
  assign total = 11'(base_q) + 11'(ramp_q);

  always_ff @(posedge clk) begin
    if (total < 0)
      code <= 6'd0;
    else if (total > 11'sd63)
      code <= 6'd63;
    else
      code <= total[5:0];
  end

endmodule
