// ============================================================================
// spg_fir.sv : per-sample pre-emphasis FIR
// ============================================================================

module spg_fir #(
  parameter int FIR_TAPS = 3
) (
  input  logic                    clk,
  input  logic [2*FIR_TAPS+1:0]   symbols,
  input  logic [3:0]              fraction,
  input  logic [7*FIR_TAPS-1:0]   coef_pos,
  input  logic [7*FIR_TAPS-1:0]   coef_neg,
  output logic signed [8:0]       level,
  output logic signed [9:0]       slope,
  output logic [3:0]              fraction_out
);

  // symbols[2j +: 2] is S[n - FIR_TAPS + 2 + j]. Tap 0 is the pre-cursor,
  // tap 1 the main cursor and taps 2 and up the post-cursors, so tap t of
  // y(n) takes symbol FIR_TAPS - 1 - t and tap t of y(n+1) the one above.
  localparam int HEAD_TAPS = 3;

  function automatic logic signed [7:0] term(input logic [1:0] symbol, input logic [6:0] pos, input logic [6:0] neg);
    logic [6:0] value;
    value = ({7{symbol[0]}} & pos) | ({7{symbol[1]}} & neg);
    term  = $signed({value[6], value});
  endfunction

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------
  logic signed [7:0] head [2];
  logic signed [7:0] tail [2];
  logic signed [7:0] head_q [2];
  logic signed [7:0] tail_q [2];
  logic [3:0]        fraction_q;

  always_comb begin
    for (int y = 0; y < 2; y++) begin
      head[y] = '0;
      tail[y] = '0;
      for (int t = 0; t < FIR_TAPS; t++) begin
        if (t < HEAD_TAPS)
          head[y] = head[y] + term(symbols[2*(FIR_TAPS-1-t+y) +: 2], coef_pos[7*t +: 7], coef_neg[7*t +: 7]);
        else
          tail[y] = tail[y] + term(symbols[2*(FIR_TAPS-1-t+y) +: 2], coef_pos[7*t +: 7], coef_neg[7*t +: 7]);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_q     <= head;
    tail_q     <= tail;
    fraction_q <= fraction;
  end

  // --------------------------------------------------------------------------
  // y(n) and y(n+1) - y(n)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    level        <= 9'(head_q[0]) + 9'(tail_q[0]);
    slope        <= 10'(head_q[1]) + 10'(tail_q[1]) - 10'(head_q[0]) - 10'(tail_q[0]);
    fraction_out <= fraction_q;
  end

endmodule
