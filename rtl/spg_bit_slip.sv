// ============================================================================
// spg_bit_slip.sv : per-sample symbol select from the window
// ============================================================================

module spg_bit_slip #(
  parameter int SAMPLE   = 0,
  parameter int FIR_TAPS = 3
) (
  input  logic                    clk,
  input  logic [73:0]             window,
  input  logic [4:0]              index,
  input  logic [3:0]              fraction,
  output logic [2*FIR_TAPS+1:0]   symbols,
  output logic [3:0]              fraction_out
);

  // The sample needs S[n - FIR_TAPS + 2] to S[n + 2], and S[n] is window
  // symbol index + 3. A group of four start positions is picked first.
  localparam int LOWEST     = 5 - FIR_TAPS;
  localparam int SPAN       = FIR_TAPS + 4;
  localparam int LAST_INDEX = 7 + ((SAMPLE * 12582912 + 16777215) >> 24);
  localparam int LAST_GROUP = LAST_INDEX / 4;

  // --------------------------------------------------------------------------
  // Group select
  // --------------------------------------------------------------------------
  logic [2*SPAN-1:0] group_symbols;
  logic [2*SPAN-1:0] group_q;
  logic [1:0]        offset_q;
  logic [3:0]        fraction_q;

  always_comb begin
    group_symbols = '0;
    for (int c = 0; c <= LAST_GROUP; c++) begin
      if (index[4:2] == 3'(c))
        group_symbols = window[2*(4*c + LOWEST) +: 2*SPAN];
    end
  end

  always_ff @(posedge clk) begin
    group_q    <= group_symbols;
    offset_q   <= index[1:0];
    fraction_q <= fraction;
  end

  // --------------------------------------------------------------------------
  // Offset select
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    symbols      <= group_q[2*offset_q +: 2*(FIR_TAPS+1)];
    fraction_out <= fraction_q;
  end

endmodule
