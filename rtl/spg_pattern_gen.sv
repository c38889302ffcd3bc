// ============================================================================
// spg_pattern_gen.sv : pattern sources, prefetch buffer and symbol window
// ============================================================================

module spg_pattern_gen (
  input  logic        clk,
  input  logic        reset,

  input  logic        enable,
  input  logic        pam3,
  input  logic [1:0]  source,
  input  logic [2:0]  order,
  input  logic [1:0]  cpat,
  input  logic [30:0] seed,
  input  logic [31:0] user,

  input  logic        arm,
  input  logic        start,
  input  logic        stop,
  input  logic [63:0] pm_word,
  input  logic        pm_valid,

  input  logic [4:0]  advance,
  input  logic [2:0]  window_base,
  input  logic        word_live,

  output logic        run,
  output logic        ready,
  output logic        underflow,
  output logic        credit,
  output logic [73:0] window
);

  // Symbols are two bits, {negative, positive}: -1 = 10, 0 = 00, +1 = 01.
  localparam logic [1:0] MINUS = 2'b10;
  localparam logic [1:0] ZERO  = 2'b00;
  localparam logic [1:0] PLUS  = 2'b01;

  localparam int BUFFER_WORDS = 8;

  logic memory_source;
  logic compliance_source;
  logic prbs_source;

  assign memory_source     = (source == 2'd2);
  assign compliance_source = (source == 2'd1);
  assign prbs_source       = !memory_source && !compliance_source;

  function automatic logic [1:0] nrz_symbol(input logic bit_value);
    nrz_symbol = bit_value ? PLUS : MINUS;
  endfunction

  function automatic logic [1:0] pam3_pair(input logic first, input logic second);
    pam3_pair = {!first && !second, first && second};
  endfunction

  function automatic logic [1:0] pam3_code(input logic [1:0] code);
    pam3_code = {code == 2'd0, code == 2'd2};
  endfunction

  // --------------------------------------------------------------------------
  // Lane state
  // --------------------------------------------------------------------------
  logic filling;
  logic window_full;
  logic buffer_full;

  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      filling <= 1'b0;
      ready   <= 1'b0;
      run     <= 1'b0;
    end else if (arm) begin
      filling <= 1'b1;
      ready   <= 1'b0;
      run     <= 1'b0;
    end else if (stop) begin
      filling <= 1'b0;
      ready   <= 1'b0;
      run     <= 1'b0;
    end else if (ready && start) begin
      ready   <= 1'b0;
      run     <= 1'b1;
    end else if (filling && window_full && (buffer_full || !memory_source)) begin
      filling <= 1'b0;
      ready   <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // PRBS
  // --------------------------------------------------------------------------
  // prbs_bits holds the next 64 bits of the sequence, b[k] in bit k - k0.
  logic [63:0]  prbs_bits;
  logic [63:0]  prbs_seeded;
  logic [127:0] prbs_extended;

  function automatic logic [63:0] prbs_seed(input logic [30:0] value, input int n, input int m);
    logic [30:0] mask;
    logic [30:0] first;
    mask  = 31'((64'd1 << n) - 1);
    first = ((value & mask) == 31'd0) ? mask : (value & mask);
    for (int k = 0; k < 64; k++) begin
      if (k < n)
        prbs_seed[k] = first[k];
      else
        prbs_seed[k] = prbs_seed[k - n] ^ prbs_seed[k - m];
    end
  endfunction

  function automatic logic [127:0] prbs_extend(input logic [63:0] bits, input int n, input int m);
    prbs_extend[63:0] = bits;
    for (int k = 64; k < 128; k++)
      prbs_extend[k] = prbs_extend[k - n] ^ prbs_extend[k - m];
  endfunction

  always_comb begin
    case (order)
      3'd0: begin
        prbs_seeded   = prbs_seed(seed, 7, 6);
        prbs_extended = prbs_extend(prbs_bits, 7, 6);
      end
      3'd1: begin
        prbs_seeded   = prbs_seed(seed, 9, 5);
        prbs_extended = prbs_extend(prbs_bits, 9, 5);
      end
      3'd2: begin
        prbs_seeded   = prbs_seed(seed, 11, 9);
        prbs_extended = prbs_extend(prbs_bits, 11, 9);
      end
      3'd3: begin
        prbs_seeded   = prbs_seed(seed, 15, 14);
        prbs_extended = prbs_extend(prbs_bits, 15, 14);
      end
      3'd4: begin
        prbs_seeded   = prbs_seed(seed, 23, 18);
        prbs_extended = prbs_extend(prbs_bits, 23, 18);
      end
      default: begin
        prbs_seeded   = prbs_seed(seed, 31, 28);
        prbs_extended = prbs_extend(prbs_bits, 31, 28);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Prefetch buffer
  // --------------------------------------------------------------------------
  logic [63:0] buffer [BUFFER_WORDS];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  buffer_count;
  logic        upper_half;
  logic [3:0]  hold_off;
  logic [3:0]  owed;
  logic        push;
  logic        pop;
  logic        grant;
  logic        take;

  assign buffer_full = (buffer_count == 4'(BUFFER_WORDS));
  assign push        = pm_valid && !arm && (hold_off == 4'd0);
  assign pop         = take && memory_source && (pam3 || upper_half);
  assign grant       = (hold_off == 4'd1) && memory_source;

  always_ff @(posedge clk) begin
    if (push)
      buffer[write_pointer] <= pm_word;
  end

  // Words still in flight from before an arm arrive within the hold-off, and
  // are dropped. Credits for the new run start only after it.
  always_ff @(posedge clk) begin
    if (reset || !enable) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      buffer_count  <= 4'd0;
      upper_half    <= 1'b0;
      hold_off      <= 4'd0;
      owed          <= 4'd0;
      credit        <= 1'b0;
    end else if (arm) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      buffer_count  <= 4'd0;
      upper_half    <= 1'b0;
      hold_off      <= 4'(BUFFER_WORDS);
      owed          <= 4'd0;
      credit        <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (take && memory_source && !pam3)
        upper_half <= !upper_half;
      buffer_count <= buffer_count + 4'(push) - 4'(pop);
      if (hold_off != 4'd0)
        hold_off <= hold_off - 4'd1;
      owed   <= owed - 4'(owed != 4'd0) + 4'(pop) + (grant ? 4'(BUFFER_WORDS) : 4'd0);
      credit <= (owed != 4'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Next block of 32 symbols
  // --------------------------------------------------------------------------
  logic [63:0] prbs_block;
  logic [63:0] compliance_block;
  logic [63:0] memory_block;
  logic [63:0] block;
  logic [63:0] head_word;
  logic [31:0] head_half;
  logic        block_valid;

  assign head_word = buffer[read_pointer];
  assign head_half = upper_half ? head_word[63:32] : head_word[31:0];

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      prbs_block[2*j +: 2]   = pam3 ? pam3_pair(prbs_bits[2*j], prbs_bits[2*j+1]) : nrz_symbol(prbs_bits[j]);
      memory_block[2*j +: 2] = pam3 ? pam3_code(head_word[2*j +: 2]) : nrz_symbol(head_half[j]);
      case (cpat)
        2'd0:    compliance_block[2*j +: 2] = (j % 2 == 1) ? PLUS : MINUS;
        2'd1:    compliance_block[2*j +: 2] = (j < 16) ? PLUS : MINUS;
        2'd2:    compliance_block[2*j +: 2] = pam3 ? pam3_code(user[2*(j%16) +: 2]) : nrz_symbol(user[j]);
        default: compliance_block[2*j +: 2] = (j % 4 == 0) ? MINUS : (j % 4 == 2) ? PLUS : ZERO;
      endcase
    end
  end

  always_comb begin
    if (memory_source)
      block = memory_block;
    else if (compliance_source)
      block = compliance_block;
    else
      block = prbs_block;
  end

  assign block_valid = !memory_source || (buffer_count != 4'd0);

  always_ff @(posedge clk) begin
    if (arm)
      prbs_bits <= prbs_seeded;
    else if (take && prbs_source)
      prbs_bits <= pam3 ? prbs_extended[127:64] : prbs_extended[95:32];
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // The ring holds S[k] in slot k mod 64 and is written a half at a time.
  // occupancy counts the symbols from the base of the word at the window
  // read. A half is written once the next word no longer needs it.
  logic [127:0]      ring;
  logic              write_half;
  logic signed [7:0] occupancy;
  logic signed [7:0] remaining;
  logic [255:0]      ring_twice;

  // The phase pipeline still reports the last words of a run for a few
  // cycles after an arm, so its advance counts only while running.
  assign remaining   = occupancy - $signed({3'b000, run ? advance : 5'd0});
  assign take        = (filling || ready || run) && block_valid && (remaining <= 8'sd32);
  assign window_full = (occupancy == 8'sd64);

  always_ff @(posedge clk) begin
    if (reset || arm) begin
      occupancy  <= 8'sd0;
      write_half <= 1'b0;
    end else begin
      occupancy <= remaining + (take ? 8'sd32 : 8'sd0);
      if (take)
        write_half <= !write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (take && !write_half)
      ring[63:0] <= block;
    if (take && write_half)
      ring[127:64] <= block;
  end

  assign ring_twice = {ring, ring};

  always_ff @(posedge clk) begin
    window <= ring_twice[16*window_base +: 74];
  end

  // --------------------------------------------------------------------------
  // Underflow
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || arm)
      underflow <= 1'b0;
    else if (word_live && occupancy < 8'sd30)
      underflow <= 1'b1;
  end

endmodule
