// ============================================================================
// spg_lane.sv : lane partition top, DAC register and clock gate
// ============================================================================

module spg_lane #(
  parameter int FIR_TAPS = 3
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         ctl_arm,
  input  logic         ctl_start,
  input  logic         ctl_stop,
  input  logic [17:0]  mod_ssc,
  input  logic [23:0]  mod_sj,
  input  logic [63:0]  pm_rdata,
  input  logic         pm_rvalid,
  output logic         pm_credit,
  output logic         sts_ready,
  output logic         sts_running,
  output logic         sts_underflow,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,
  input  logic         lane_clk,
  output logic [191:0] dac_code
);

  // Word m is in pipeline rank k during the cycle after lane_clk edge
  // X + 1 + k + m, where ctl_start was on the ports in core cycle X.
  // Rank 0 is the interface capture and rank 13 the DAC register.
  localparam int DAC_RANK = 13;

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interface
  // --------------------------------------------------------------------------
  logic        reset_early;
  logic        reset;
  logic        arm;
  logic        start;
  logic        stop;
  logic [17:0] ssc;
  logic [23:0] sj;
  logic [63:0] pm_word;
  logic        pm_valid;
  logic        enable;
  logic        pam3;
  logic [1:0]  source;
  logic [2:0]  order;
  logic [1:0]  cpat;
  logic        ssc_en;
  logic        sj_en;
  logic [23:0] rate;
  logic [23:0] phase;
  logic [30:0] seed;
  logic [29:0] taps;
  logic [5:0]  offset;
  logic [5:0]  idle_code;
  logic [31:0] user;
  logic        credit;
  logic        ready;
  logic        run;
  logic        underflow;

  spg_lane_if u_if (
    .core_clk      (core_clk),
    .lane_clk      (lane_clk),
    .rst_n         (rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .ctl_arm       (ctl_arm),
    .ctl_start     (ctl_start),
    .ctl_stop      (ctl_stop),
    .mod_ssc       (mod_ssc),
    .mod_sj        (mod_sj),
    .pm_rdata      (pm_rdata),
    .pm_rvalid     (pm_rvalid),
    .credit        (credit),
    .ready         (ready),
    .running       (run),
    .underflow     (underflow),
    .pm_credit     (pm_credit),
    .sts_ready     (sts_ready),
    .sts_running   (sts_running),
    .sts_underflow (sts_underflow),
    .reset_early   (reset_early),
    .reset         (reset),
    .arm           (arm),
    .start         (start),
    .stop          (stop),
    .ssc           (ssc),
    .sj            (sj),
    .pm_word       (pm_word),
    .pm_valid      (pm_valid),
    .enable        (enable),
    .pam3          (pam3),
    .source        (source),
    .order         (order),
    .cpat          (cpat),
    .ssc_en        (ssc_en),
    .sj_en         (sj_en),
    .rate          (rate),
    .phase         (phase),
    .seed          (seed),
    .taps          (taps),
    .offset        (offset),
    .idle_code     (idle_code),
    .user          (user)
  );

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  logic [191:0] idle_word;
  logic         gate_enable;
  logic         gated_clk;

  assign idle_word = {32{idle_code}};

  // The gate stays open while a run word can still reach the DAC register,
  // and until that register holds the idle code.
  always_ff @(posedge lane_clk) begin
    gate_enable <= reset_early || reset || enable || run || (dac_code != idle_word);
  end

  spg_clock_gate u_clock_gate (
    .clk         (lane_clk),
    .enable      (gate_enable),
    .test_enable (scan_en || scan_mode),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Word pipeline tags
  // --------------------------------------------------------------------------
  // live[k] is set while rank k holds a word of the current run.
  logic [DAC_RANK-1:1] live;

  assign live[1] = run;

  always_ff @(posedge gated_clk) begin
    if (reset)
      live[DAC_RANK-1:2] <= '0;
    else
      live[DAC_RANK-1:2] <= live[DAC_RANK-2:1] & {(DAC_RANK-2){run}};
  end

  // --------------------------------------------------------------------------
  // Phase generator
  // --------------------------------------------------------------------------
  logic [2:0]   window_base;
  logic [4:0]   advance;
  logic [159:0] index;
  logic [127:0] fraction;

  spg_phase_gen u_phase (
    .clk         (gated_clk),
    .reset       (reset),
    .live        (live[4] && run),
    .rate        (rate),
    .phase       (phase),
    .ssc_en      (ssc_en),
    .sj_en       (sj_en),
    .ssc         (ssc),
    .sj          (sj),
    .window_base (window_base),
    .advance     (advance),
    .index       (index),
    .fraction    (fraction)
  );

  // --------------------------------------------------------------------------
  // Pattern generator
  // --------------------------------------------------------------------------
  logic [73:0] window;

  spg_pattern_gen u_pattern (
    .clk         (gated_clk),
    .reset       (reset),
    .enable      (enable),
    .pam3        (pam3),
    .source      (source),
    .order       (order),
    .cpat        (cpat),
    .seed        (seed),
    .user        (user),
    .arm         (arm),
    .start       (start),
    .stop        (stop),
    .pm_word     (pm_word),
    .pm_valid    (pm_valid),
    .advance     (advance),
    .window_base (window_base),
    .word_live   (live[5] && run),
    .run         (run),
    .ready       (ready),
    .underflow   (underflow),
    .credit      (credit),
    .window      (window)
  );

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------
  // taps holds c_pre, c_main, c_post1, c_post2 and c_post3 from bit 0 up.
  logic [7*FIR_TAPS-1:0] coef_pos;
  logic [7*FIR_TAPS-1:0] coef_neg;

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < FIR_TAPS; t++) begin
      coef_pos[7*t +: 7] <= {taps[6*t+5], taps[6*t +: 6]};
      coef_neg[7*t +: 7] <= 7'd0 - {taps[6*t+5], taps[6*t +: 6]};
    end
  end

  // --------------------------------------------------------------------------
  // Sample slices
  // --------------------------------------------------------------------------
  logic [191:0] codes;

  for (genvar i = 0; i < 32; i++) begin : g_sample
    logic [2*FIR_TAPS+1:0] symbols;
    logic [3:0]            slip_fraction;
    logic signed [8:0]     level;
    logic signed [9:0]     slope;
    logic [3:0]            fir_fraction;

    spg_bit_slip #(
      .SAMPLE   (i),
      .FIR_TAPS (FIR_TAPS)
    ) u_slip (
      .clk          (gated_clk),
      .window       (window),
      .index        (index[5*i +: 5]),
      .fraction     (fraction[4*i +: 4]),
      .symbols      (symbols),
      .fraction_out (slip_fraction)
    );

    spg_fir #(
      .FIR_TAPS (FIR_TAPS)
    ) u_fir (
      .clk          (gated_clk),
      .symbols      (symbols),
      .fraction     (slip_fraction),
      .coef_pos     (coef_pos),
      .coef_neg     (coef_neg),
      .level        (level),
      .slope        (slope),
      .fraction_out (fir_fraction)
    );

    spg_interp u_interp (
      .clk      (gated_clk),
      .level    (level),
      .slope    (slope),
      .fraction (fir_fraction),
      .offset   (offset),
      .code     (codes[6*i +: 6])
    );
  end

  // --------------------------------------------------------------------------
  // DAC register
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (live[DAC_RANK-1] && run)
      dac_code <= codes;
    else
      dac_code <= idle_word;
  end

endmodule
