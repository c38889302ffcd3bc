// ============================================================================
// spg_phase_gen.sv : step, accumulator and per-sample positions
// ============================================================================

module spg_phase_gen (
  input  logic         clk,
  input  logic         reset,
  input  logic         live,
  input  logic [23:0]  rate,
  input  logic [23:0]  phase,
  input  logic         ssc_en,
  input  logic         sj_en,
  input  logic [17:0]  ssc,
  input  logic [23:0]  sj,
  output logic [2:0]   window_base,
  output logic [4:0]   advance,
  output logic [159:0] index,
  output logic [127:0] fraction
);

  localparam logic [23:0] STEP_MAX = 24'd12582912;

  // --------------------------------------------------------------------------
  // Rate multiples
  // --------------------------------------------------------------------------
  // Every term of one word's step comes from the same RATE value, so the
  // rate is registered beside its multiple and carried with the product.
  logic [23:0] rate_q;
  logic [25:0] rate_x3;

  always_ff @(posedge clk) begin
    rate_q  <= rate;
    rate_x3 <= {2'b00, rate} + {1'b0, rate, 1'b0};
  end

  function automatic logic [25:0] rate_multiple(input logic [1:0] digit, input logic [23:0] r, input logic [25:0] r3);
    case (digit)
      2'd0:    rate_multiple = 26'd0;
      2'd1:    rate_multiple = {2'b00, r};
      2'd2:    rate_multiple = {1'b0, r, 1'b0};
      default: rate_multiple = r3;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Step, stage 1: SSC product in three partial sums
  // --------------------------------------------------------------------------
  logic [17:0]        spread;
  logic [29:0]        partial [3];
  logic [29:0]        partial_q [3];
  logic [23:0]        rate_p;
  logic signed [23:0] jitter_q;

  assign spread = ssc_en ? ssc : 18'd0;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      partial[g] = {4'b0, rate_multiple(spread[6*g+1 -: 2], rate_q, rate_x3)}
                 + {2'b0, rate_multiple(spread[6*g+3 -: 2], rate_q, rate_x3), 2'b0}
                 + {rate_multiple(spread[6*g+5 -: 2], rate_q, rate_x3), 4'b0};
    end
  end

  always_ff @(posedge clk) begin
    partial_q <= partial;
    rate_p    <= rate_q;
    jitter_q  <= sj_en ? sj : 24'd0;
  end

  // --------------------------------------------------------------------------
  // Step, stage 2: C(m) and R + J(m)
  // --------------------------------------------------------------------------
  logic [41:0]        product;
  logic [17:0]        correction_q;
  logic signed [25:0] rate_jitter_q;

  assign product = {12'b0, partial_q[0]} + {6'b0, partial_q[1], 6'b0} + {partial_q[2], 12'b0};

  always_ff @(posedge clk) begin
    correction_q  <= product[41:24];
    rate_jitter_q <= $signed({2'b00, rate_p}) + $signed({{2{jitter_q[23]}}, jitter_q});
  end

  // --------------------------------------------------------------------------
  // Step, stage 3: clamp
  // --------------------------------------------------------------------------
  logic signed [25:0] step_raw;
  logic [23:0]        step_q;

  assign step_raw = rate_jitter_q - $signed({8'b0, correction_q});

  always_ff @(posedge clk) begin
    if (step_raw < 0)
      step_q <= 24'd0;
    else if (step_raw > $signed({2'b00, STEP_MAX}))
      step_q <= STEP_MAX;
    else
      step_q <= step_raw[23:0];
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  // The accumulator holds A(m) - 3 UI modulo 64 UI. Its integer part is the
  // window position of word m's first needed symbol, S[n - 3].
  logic [29:0] accumulator;
  logic [23:0] step;
  logic [28:0] word_end;

  assign word_end = {5'b0, accumulator[23:0]} + {step, 5'b0};

  always_ff @(posedge clk) begin
    step <= step_q;
    if (live)
      accumulator <= accumulator + {1'b0, step, 5'b0};
    else
      accumulator <= {6'b0, phase};
  end

  // --------------------------------------------------------------------------
  // Group positions
  // --------------------------------------------------------------------------
  // Positions are relative to the window base rounded down to 8 symbols, so
  // the low three bits of the integer part ride above the fraction.
  logic [28:0] group_position [8];
  logic [23:0] group_step;
  logic [25:0] group_step_x3;

  always_ff @(posedge clk) begin
    if (reset)
      advance <= 5'd0;
    else if (live)
      advance <= word_end[28:24];
    else
      advance <= 5'd0;
  end

  always_ff @(posedge clk) begin
    window_base   <= accumulator[29:27];
    group_step    <= step;
    group_step_x3 <= {2'b00, step} + {1'b0, step, 1'b0};
    for (int g = 0; g < 8; g++)
      group_position[g] <= {2'b00, accumulator[26:0]} + 29'(step * (4 * g));
  end

  // --------------------------------------------------------------------------
  // Sample positions
  // --------------------------------------------------------------------------
  logic [28:0] position [32];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      case (i % 4)
        0:       position[i] = group_position[i / 4];
        1:       position[i] = group_position[i / 4] + {5'b0, group_step};
        2:       position[i] = group_position[i / 4] + {4'b0, group_step, 1'b0};
        default: position[i] = group_position[i / 4] + {3'b0, group_step_x3};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      index[5*i +: 5]    <= position[i][28:24];
      fraction[4*i +: 4] <= position[i][23:20];
    end
  end

endmodule
