// ============================================================================
// spg_tb.sv : top-level self-checking testbench
// ============================================================================
`timescale 1ns/1ps

module spg_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  localparam int LANES     = 8;
  localparam int REF_WORDS = 4096;
  localparam int CFG_WORDS = 2048;
  localparam int NEVER     = 32'h3FFF_FFFF;
  localparam int SETTLE    = 20;        // core cycles from an APB end to the DAC
  localparam int READY_MAX = 2000;      // core cycles from arm to ready
  localparam int ERROR_MAX = 100;       // core cycles from a short core reset to PSLVERR
  localparam int SPARE     = 4;         // memory words a lane above every PM_LEN

  // Word 0 is launched at dac_codeN this many lane_clk edges after the core
  // edge that samples an external trigger. Acceptance is one edge later.
  localparam int LATENCY        = 17;
  localparam int LATENCY_ACCEPT = LATENCY - 1;

  localparam int EXP_NONE    = 0;
  localparam int EXP_IDLE    = 1;
  localparam int EXP_RUN     = 2;
  localparam int EXP_COLLIDE = 3;
  localparam int EXP_SWITCH  = 4;
  localparam int EXP_STOP    = 5;

  localparam logic [15:0] ID        = 16'h0000;
  localparam logic [15:0] SEQ_CTRL  = 16'h0004;
  localparam logic [15:0] ARM       = 16'h0008;
  localparam logic [15:0] CMD       = 16'h000C;
  localparam logic [15:0] STATUS    = 16'h0010;
  localparam logic [15:0] SSC_PEAK  = 16'h0014;
  localparam logic [15:0] SSC_SLOPE = 16'h0018;
  localparam logic [15:0] SJ_FREQ   = 16'h001C;

  localparam logic [15:0] CTRL      = 16'h00;
  localparam logic [15:0] RATE      = 16'h04;
  localparam logic [15:0] PHASE     = 16'h08;
  localparam logic [15:0] SEED      = 16'h0C;
  localparam logic [15:0] TAPS0     = 16'h10;
  localparam logic [15:0] TAPS1     = 16'h14;
  localparam logic [15:0] LEVEL     = 16'h18;
  localparam logic [15:0] USER      = 16'h1C;
  localparam logic [15:0] PM_LEN    = 16'h20;
  localparam logic [15:0] LSTATUS   = 16'h24;

  localparam logic [31:0] ID_VALUE  = 32'h5350_4731;

  string test         = "workload";
  real   period_ns    = 0.888889;
  real   apb_phase_ns = 2.7;
  int    parity       = 0;
  int    source       = 0;
  int    timeout_us   = 200;
  bit    trace        = 1'b0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic       core_clk    = 1'b0;
  logic       apb_clk     = 1'b0;
  logic [7:0] lane_clk    = '0;
  logic       core_rst_n  = 1'b0;
  logic       apb_presetn = 1'b0;
  int         cyc         = 0;

  initial begin
    real high_ns;
    real low_ns;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
    void'($value$plusargs("parity=%d", parity));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    trace = $test$plusargs("trace");
    void'($value$plusargs("period_ns=%f", period_ns));

    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    fork
      forever begin
        #(low_ns)  core_clk = 1'b1;
        #(high_ns) core_clk = 1'b0;
      end
      begin
        #(apb_phase_ns);
        forever #5 apb_clk = ~apb_clk;
      end
    join_none
  end

  // Lane N follows core_clk by 40 + 17 N ps.
  for (genvar n = 0; n < LANES; n++) begin : g_lane_clk
    always @(core_clk) lane_clk[n] <= #(0.040 + 0.017 * n) core_clk;
  end

  always @(posedge core_clk) cyc <= cyc + 1;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [15:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  logic [3:0]   pstrb     = '0;
  logic [3:0]   trig      = '0;
  logic         scan_mode = 1'b0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [3:0]   mark_out;
  wire  [7:0]   stat_out;
  wire  [185:0] scan_out;
  wire  [191:0] dac [LANES];

  spg_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_clk     (apb_clk),
    .apb_presetn (apb_presetn),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_pstrb   (pstrb),
    .apb_pprot   (3'b010),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .trig_in     (trig),
    .mark_out    (mark_out),
    .stat_out    (stat_out),
    .lane_clk0   (lane_clk[0]),
    .lane_clk1   (lane_clk[1]),
    .lane_clk2   (lane_clk[2]),
    .lane_clk3   (lane_clk[3]),
    .lane_clk4   (lane_clk[4]),
    .lane_clk5   (lane_clk[5]),
    .lane_clk6   (lane_clk[6]),
    .lane_clk7   (lane_clk[7]),
    .dac_code0   (dac[0]),
    .dac_code1   (dac[1]),
    .dac_code2   (dac[2]),
    .dac_code3   (dac[3]),
    .dac_code4   (dac[4]),
    .dac_code5   (dac[5]),
    .dac_code6   (dac[6]),
    .dac_code7   (dac[7]),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  int errors  = 0;
  bit judging = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", cyc, message);
  endtask

  task automatic finish();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test);
    $finish;
  endtask

  initial begin
    #(timeout_us * 1000.0);
    fail($sformatf("watchdog after %0d us", timeout_us));
    finish();
  end

  // --------------------------------------------------------------------------
  // DAC checkers
  // --------------------------------------------------------------------------
  logic [191:0] dac_ref [REF_WORDS];
  logic [15:0]  tag_ref [512];

  int     exp_mode  [LANES];
  int     exp_idle  [LANES];
  int     exp_start [LANES];
  int     exp_base  [LANES];
  int     exp_count [LANES];
  int     lane_errors [LANES];
  int     words_checked [LANES];
  longint codes_matched = 0;

  // pattern-memory collision bookkeeping
  int collide_new_base = 0;
  int collide_write_end = NEVER;
  int collide_first_new = NEVER;
  int collide_state [512];
  int collide_old_seen = 0;
  int collide_after = 0;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      exp_mode[n]      = EXP_NONE;
      exp_idle[n]      = 32;
      exp_start[n]     = NEVER;
      exp_base[n]      = 0;
      exp_count[n]     = 0;
      lane_errors[n]   = 0;
      words_checked[n] = 0;
    end
    for (int k = 0; k < 512; k++)
      collide_state[k] = 0;
  end

  function automatic logic [191:0] idle_word(int code);
    return {32{code[5:0]}};
  endfunction

  function automatic int codes_equal(logic [191:0] seen, logic [191:0] expected);
    int count = 0;
    for (int i = 0; i < 32; i++)
      if (seen[6*i +: 6] === expected[6*i +: 6])
        count++;
    return count;
  endfunction

  task automatic expect_word(int n, int m, logic [191:0] seen, logic [191:0] expected);
    if (seen !== expected) begin
      errors++;
      lane_errors[n]++;
      if (lane_errors[n] <= 3)
        $display("BENCH FAIL cycle %0d lane %0d word %0d: expected %h seen %h",
                 cyc, n, m, expected, seen);
    end
  endtask

  // A lane read returns the whole old or the whole new word, and never the
  // old one after the write has ended.
  task automatic check_collide(int n, logic [191:0] seen);
    int m;
    int pass;
    bit is_old;
    bit is_new;

    m = cyc - exp_start[n];
    if (m < 0) begin
      expect_word(n, m, seen, idle_word(exp_idle[n]));
      return;
    end
    if (m >= exp_count[n])
      return;

    is_old = seen === dac_ref[exp_base[n] + m];
    is_new = seen === dac_ref[collide_new_base + m];
    words_checked[n]++;
    pass = tag_ref[m] == 16'hFFFF ? -1 : int'(tag_ref[m]);

    if (!is_old && !is_new)
      expect_word(n, m, seen, dac_ref[exp_base[n] + m]);
    if (cyc > collide_write_end + 80) begin
      collide_after++;
      if (!is_new)
        fail($sformatf("lane %0d word %0d shows the old memory word after the write", n, m));
    end
    if (pass >= 0 && is_old && !is_new) begin
      collide_old_seen++;
      if (collide_state[pass] == 2 || collide_first_new <= pass)
        fail($sformatf("lane %0d word %0d: old copy of memory word after a new one (pass %0d)",
                       n, m, pass));
      collide_state[pass] = 1;
    end
    if (pass >= 0 && is_new && !is_old) begin
      if (collide_state[pass] == 1)
        fail($sformatf("lane %0d word %0d: memory word mixed within pass %0d", n, m, pass));
      collide_state[pass] = 2;
      if (pass < collide_first_new)
        collide_first_new = pass;
    end
  endtask

  // RATE written while running. The words are kept and judged once the whole
  // window has been seen, because the boundary is found from them.
  logic [191:0] switch_seen [512];
  int           switch_count = 0;

  task automatic record_switch(int n, logic [191:0] seen);
    int m = cyc - exp_start[n];

    if (m < 0)
      expect_word(n, m, seen, idle_word(exp_idle[n]));
    else if (m < exp_count[n]) begin
      switch_seen[m] = seen;
      switch_count++;
      words_checked[n]++;
    end
  endtask

  // CTRL.enable cleared while running. Every run word keeps its own cycle,
  // and once the idle code has stood in for a run word nothing else may
  // appear. A run word equal to the idle word is taken as either.
  int stop_last  = -1;
  bit stop_ended = 1'b0;

  task automatic check_stop(int n, logic [191:0] seen);
    int           m        = cyc - exp_start[n];
    logic [191:0] idle     = idle_word(exp_idle[n]);
    bit           in_run   = m >= 0 && m < exp_count[n];
    bit           on_cycle = in_run && seen === dac_ref[exp_base[n] + m];

    if (seen === idle) begin
      if (!on_cycle && m >= 0)
        stop_ended = 1'b1;
      return;
    end
    if (stop_ended)
      fail($sformatf("lane %0d shows %h at edge A + %0d, after the idle code", n, seen,
                     cyc - mark0_cycle));
    else if (on_cycle) begin
      stop_last = m;
      words_checked[n]++;
    end else if (m >= 1 && m <= exp_count[n] && seen === dac_ref[exp_base[n] + m - 1])
      fail($sformatf("lane %0d shows word %0d again at edge A + %0d, after CTRL.enable was cleared",
                     n, m - 1, cyc - mark0_cycle));
    else
      expect_word(n, m, seen, in_run ? dac_ref[exp_base[n] + m] : idle);
  endtask

  task automatic check_lane(int n, logic [191:0] seen);
    int m;

    case (exp_mode[n])
      EXP_IDLE:
        expect_word(n, -1, seen, idle_word(exp_idle[n]));
      EXP_RUN: begin
        m = cyc - exp_start[n];
        if (m < 0)
          expect_word(n, m, seen, idle_word(exp_idle[n]));
        else if (m < exp_count[n]) begin
          codes_matched += codes_equal(seen, dac_ref[exp_base[n] + m]);
          words_checked[n]++;
          expect_word(n, m, seen, dac_ref[exp_base[n] + m]);
        end
      end
      EXP_COLLIDE:
        check_collide(n, seen);
      EXP_SWITCH:
        record_switch(n, seen);
      EXP_STOP:
        check_stop(n, seen);
      default: ;
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Scan mode
  // --------------------------------------------------------------------------
  // While scan_mode is 1 every sample of every DAC port reads the idle code
  // 32, whatever the DAC output registers hold.
  localparam logic [191:0] SCAN_WORD   = {32{6'd32}};
  localparam int           SCAN_CYCLES = 6;

  int scan_errors = 0;
  int scan_seen     [LANES];     // samples compared with SCAN_WORD
  int scan_skipped  [LANES];     // reference words not compared, scan_mode 1
  int scan_distinct = 0;         // skipped reference words other than SCAN_WORD

  initial
    for (int n = 0; n < LANES; n++) begin
      scan_seen[n]    = 0;
      scan_skipped[n] = 0;
    end

  task automatic expect_scan(int n, logic [191:0] seen, string when);
    if (seen !== SCAN_WORD) begin
      errors++;
      scan_errors++;
      if (scan_errors <= 8)
        $display("BENCH FAIL cycle %0d lane %0d: scan_mode 1 %s, expected %h seen %h",
                 cyc, n, when, SCAN_WORD, seen);
    end
  endtask

  // The lane's reference word of this cycle is counted as skipped, so that
  // check_words_seen still asks for the whole window.
  task automatic check_scan(int n, logic [191:0] seen);
    int m = cyc - exp_start[n];

    scan_seen[n]++;
    if (exp_mode[n] == EXP_RUN && m >= 0 && m < exp_count[n]) begin
      scan_skipped[n]++;
      if (dac_ref[exp_base[n] + m] !== SCAN_WORD)
        scan_distinct++;
    end
    expect_scan(n, seen, "at the falling lane edge");
  endtask

  // Word k leaves at lane edge k and is sampled half a period later. The
  // ordinary comparison is suspended, and SCAN_WORD judged instead, in the
  // cycles where scan_mode is 1.
  for (genvar n = 0; n < LANES; n++) begin : g_check
    always @(negedge lane_clk[n])
      if (judging) begin
        if (scan_mode === 1'b1)
          check_scan(n, dac[n]);
        else begin
          watch_first_word(n, dac[n]);
          check_lane(n, dac[n]);
        end
      end
  end

  // --------------------------------------------------------------------------
  // Latency
  // --------------------------------------------------------------------------
  // Each lane's first word other than its idle code is timed from the trigger
  // edge, independently of exp_start, and must be the first reference word
  // that differs from the idle code.
  bit           latency_open     = 1'b0;
  bit           latency_external = 1'b0;
  bit           latency_shown    = 1'b0;
  int           latency_opened   = 0;
  int           latency_edge     = NEVER;
  int           latency_mask     = 0;
  int           first_change [LANES];
  logic [191:0] first_word   [LANES];
  logic [191:0] latency_idle [LANES];

  task automatic latency_start(bit external);
    latency_open     = 1'b1;
    latency_external = external;
    latency_opened   = cyc;
    latency_edge     = NEVER;
    latency_mask     = 0;
    for (int n = 0; n < LANES; n++) begin
      first_change[n] = NEVER;
      latency_idle[n] = idle_word(exp_idle[n]);
      if (exp_mode[n] inside {EXP_RUN, EXP_COLLIDE, EXP_SWITCH})
        latency_mask |= 1 << n;
    end
  endtask

  task automatic watch_first_word(int n, logic [191:0] seen);
    if (latency_open && (latency_mask >> n & 1) && first_change[n] == NEVER
        && cyc > latency_opened && seen !== latency_idle[n]) begin
      first_change[n] = cyc;
      first_word[n]   = seen;
    end
  endtask

  // Not capped like fail(), so that it shows behind a flood of word errors
  task automatic fail_latency(string message);
    errors++;
    $display("BENCH FAIL cycle %0d latency: %s", cyc, message);
  endtask

  task automatic check_latency();
    int    expected = latency_external ? LATENCY : LATENCY_ACCEPT;
    int    first;
    int    latency;
    int    common   = NEVER;
    int    reference_lane;
    int    longest  = 0;
    string line     = "";
    string origin   = "accepting";

    if (latency_external)
      origin = "sampling";

    if (!latency_open || latency_edge == NEVER || latency_mask == 0) begin
      fail_latency("no accepted trigger with running lanes to measure from");
      latency_open = 1'b0;
      return;
    end
    latency_open = 1'b0;

    for (int n = 0; n < LANES; n++) begin
      if (!(latency_mask >> n & 1)) begin
        line = {line, " -"};
        continue;
      end
      first = 0;
      while (first < exp_count[n] && dac_ref[exp_base[n] + first] === latency_idle[n])
        first++;
      if (first == exp_count[n]) begin
        fail_latency($sformatf("lane %0d has no reference word other than its idle code", n));
        line = {line, " ?"};
        continue;
      end
      if (first_change[n] == NEVER) begin
        fail_latency($sformatf("lane %0d never left its idle code", n));
        line = {line, " ?"};
        continue;
      end
      if (first_word[n] !== dac_ref[exp_base[n] + first])
        fail_latency($sformatf("lane %0d left its idle code with %h, not word %0d", n,
                               first_word[n], first));

      latency = first_change[n] - first - latency_edge;
      line    = {line, $sformatf(" %0d", latency)};
      if (latency > longest)
        longest = latency;
      if (latency != expected)
        fail_latency($sformatf("lane %0d word 0 %0d cycles after the %s edge, expected %0d", n,
                               latency, origin, expected));
      if (common == NEVER) begin
        common         = latency;
        reference_lane = n;
      end else if (latency != common)
        fail_latency($sformatf("lane %0d word 0 %0d cycles after the trigger, lane %0d %0d",
                               n, latency, reference_lane, common));
    end

    $display("latency from the %s edge %0d, lanes 0 to 7:%s", origin, latency_edge, line);
    if (latency_external && !latency_shown) begin
      $display("FIGURE latency %0d", longest);
      latency_shown = 1'b1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Marker and status monitor
  // --------------------------------------------------------------------------
  int         mark0_count   = 0;
  int         mark0_cycle   = -1;
  int         armed_rise    = -1;
  int         ready_rise    = -1;
  bit         outputs_quiet = 1'b0;
  logic [3:0] mark_prev     = '0;
  logic [7:0] stat_prev     = '0;
  int         wrap_cycles [$];
  int         turn_cycles [$];

  always @(negedge core_clk) begin
    if (judging)
      check_marks();
    mark_prev = mark_out;
    stat_prev = stat_out;
  end

  task automatic check_marks();
    if (mark_out[0] === 1'b1) begin
      if (mark_prev[0] === 1'b1)
        fail("mark_out[0] high for two cycles");
      mark0_count++;
      mark0_cycle = cyc;
      for (int n = 0; n < LANES; n++)
        if (exp_mode[n] inside {EXP_RUN, EXP_COLLIDE, EXP_SWITCH, EXP_STOP}
            && exp_start[n] == NEVER)
          exp_start[n] = cyc + LATENCY_ACCEPT;
    end
    if (mark_out[2] === 1'b1)
      wrap_cycles.push_back(cyc);
    if (mark_out[3] === 1'b1)
      turn_cycles.push_back(cyc);
    if ((mark_out[2] === 1'b1 || mark_out[3] === 1'b1) && mark_out[1] !== 1'b1)
      fail($sformatf("mark_out %b pulses while not running", mark_out));
    if (stat_out[0] === 1'b1 && stat_prev[0] !== 1'b1)
      armed_rise = cyc;
    if (stat_out[1] === 1'b1 && stat_prev[1] !== 1'b1)
      ready_rise = cyc;
    if (scan_out !== '0)
      fail($sformatf("scan_out %h with scan_en low", scan_out));
    if (outputs_quiet && (mark_out !== '0 || stat_out !== '0))
      fail($sformatf("mark_out %b stat_out %b during core reset", mark_out, stat_out));
    if (trace && (stat_out !== stat_prev || mark_out !== mark_prev))
      $display("trace cycle %0d: stat_out %b mark_out %b", cyc, stat_out, mark_out);
  endtask

  // Both resume just after a core edge, once cyc holds that edge's number.
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    #0.05;
  endtask

  task automatic wait_until_cycle(int target);
    while (cyc < target) begin
      @(posedge core_clk);
      #0.05;
    end
  endtask

  // --------------------------------------------------------------------------
  // APB tasks
  // --------------------------------------------------------------------------
  int apb_count = 0;
  int apb_start = 0;
  int apb_end   = 0;

  task automatic apb_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, input logic [3:0] strobe,
                            output logic [31:0] rdata, output bit error,
                            output bit dropped, input bit immediate = 1'b0);
    int waited = 0;

    dropped = 1'b0;
    error   = 1'b0;
    rdata   = '0;
    if (!immediate) begin
      @(posedge apb_clk);
      #1;
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    pstrb   = write ? strobe : 4'h0;

    apb_start = cyc;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;

    forever begin
      @(negedge apb_clk);
      if (!apb_presetn) begin
        dropped = 1'b1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (++waited == 400) begin
        fail($sformatf("APB access to %h never ended", address));
        dropped = 1'b1;
        break;
      end
    end

    rdata = apb_prdata;
    error = apb_pslverr;
    if (trace)
      $display("trace cycle %0d: APB %s %h data %h strobe %b, PSLVERR %0d dropped %0d",
               cyc, write ? "write" : "read", address, write ? data : apb_prdata, strobe,
               apb_pslverr, dropped);
    if (!dropped) begin
      @(posedge apb_clk);
      apb_end = cyc;
      apb_count++;
      #1;
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  logic [31:0] shadow [256];

  function automatic logic [31:0] lane_reg(int lane, logic [15:0] offset);
    return 32'h0100 + 32'h40 * lane + 32'(offset);
  endfunction

  task automatic shadow_reset();
    for (int k = 0; k < 256; k++)
      shadow[k] = '0;
    shadow[ID >> 2]        = ID_VALUE;
    shadow[SSC_PEAK >> 2]  = 32'h147AE;
    shadow[SSC_SLOPE >> 2] = 32'h4B3;
    for (int n = 0; n < LANES; n++) begin
      shadow[lane_reg(n, RATE)  >> 2] = 32'h0092_AAAB;
      shadow[lane_reg(n, SEED)  >> 2] = 32'h7FFF_FFFF;
      shadow[lane_reg(n, TAPS0) >> 2] = 32'h0000_1800;
      shadow[lane_reg(n, LEVEL) >> 2] = 32'h0000_2020;
      shadow[lane_reg(n, PM_LEN) >> 2] = 32'h0000_00FF;
    end
  endtask

  function automatic logic [31:0] field_mask(logic [15:0] address);
    if (address >= 16'h0100 && address < 16'h0300)
      case (address[5:0])
        6'h00:   return 32'h0000_07FF;
        6'h04:   return 32'h00FF_FFFF;
        6'h08:   return 32'h00FF_FFFF;
        6'h0C:   return 32'h7FFF_FFFF;
        6'h10:   return 32'h3F3F_3F3F;
        6'h14:   return 32'h0000_003F;
        6'h18:   return 32'h0000_3F3F;
        6'h1C:   return 32'hFFFF_FFFF;
        6'h20:   return 32'h0000_00FF;
        default: return 32'h0;
      endcase
    case (address)
      SEQ_CTRL:  return 32'h0000_0007;
      SSC_PEAK:  return 32'h0003_FFFF;
      SSC_SLOPE: return 32'h000F_FFFF;
      SJ_FREQ:   return 32'hFFFF_FFFF;
      default:   return 32'h0;
    endcase
  endfunction

  task automatic write_reg(logic [15:0] address, logic [31:0] data,
                           logic [3:0] strobe = 4'hF);
    logic [31:0] rdata;
    bit          error;
    bit          dropped;

    apb_access(1'b1, address, data, strobe, rdata, error, dropped);
    if (error || dropped)
      fail($sformatf("write %h = %h ended with PSLVERR %0d, dropped %0d",
                     address, data, error, dropped));
    if (address < 16'h0400 && field_mask(address) != 0)
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[address >> 2][8*b +: 8] = data[8*b +: 8];
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] data);
    bit error;
    bit dropped;

    apb_access(1'b0, address, '0, 4'h0, data, error, dropped);
    if (error || dropped)
      fail($sformatf("read %h ended with PSLVERR %0d, dropped %0d", address, error, dropped));
  endtask

  task automatic check_reg(logic [15:0] address, logic [31:0] expected,
                           logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %h = %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  task automatic check_error(bit write, logic [15:0] address, logic [31:0] data = '0,
                             logic [3:0] strobe = 4'hF, bit zero_data = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          dropped;

    apb_access(write, address, data, strobe, rdata, error, dropped);
    if (dropped || error !== 1'b1)
      fail($sformatf("%s %h ended without PSLVERR", write ? "write" : "read", address));
    if (zero_data && !write && rdata !== '0)
      fail($sformatf("erroring read %h returned %h", address, rdata));
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  logic [31:0] cfg [CFG_WORDS];
  int          case_mask;
  int          slot_mask;
  int          rotation;
  int          case_words;
  int          case_registers;
  int          case_memory;
  int          figure_base;
  int          case_base;

  // Slot s of a case file runs in lane (s - rotation) mod 8
  function automatic int slot_lane(int slot);
    return (slot - rotation + LANES) % LANES;
  endfunction

  function automatic logic [15:0] rotated(logic [15:0] address);
    if (address >= 16'h0100 && address < 16'h0300)
      return 16'h0100 + 16'h40 * 16'(slot_lane(int'(address - 16'h0100) / 'h40)) + (address & 16'h3F);
    if (address >= 16'h4000 && address < 16'h8000)
      return 16'h4000 + 16'h800 * 16'(slot_lane(int'(address - 16'h4000) / 'h800)) + (address & 16'h7FF);
    return address;
  endfunction

  task automatic load_case(string name, int base, int turn = 0);
    for (int k = 0; k < CFG_WORDS; k++)
      cfg[k] = '0;
    $readmemh({"tests/cases/", name, ".cfg"}, cfg);
    rotation       = turn % LANES;
    slot_mask      = cfg[0];
    case_mask      = 0;
    case_words     = cfg[1];
    case_registers = cfg[2];
    case_memory    = cfg[3];
    figure_base    = 5 + 2 * (case_registers + case_memory);
    case_base      = base;
    for (int slot = 0; slot < LANES; slot++)
      if (slot_mask >> slot & 1)
        case_mask |= 1 << slot_lane(slot);
    $readmemh({"tests/cases/", name, ".dac"}, dac_ref, base);
    if (case_mask == 0 || case_words == 0)
      fail({"empty case ", name});
  endtask

  function automatic int extra_figure(int k);
    int index = figure_base + 2 * $countones(slot_mask);

    index += 1 + cfg[index];
    index += 1 + cfg[index];
    return index + k;
  endfunction

  task automatic program_case();
    logic [15:0] address;
    logic [31:0] value;

    for (int k = 0; k < case_registers; k++) begin
      address = rotated(cfg[5 + 2*k][15:0]);
      value   = cfg[6 + 2*k];
      if (shadow[address >> 2] !== value)
        write_reg(address, value);
    end
    for (int k = 0; k < case_memory; k++)
      write_reg(rotated(cfg[5 + 2*(case_registers + k)][15:0]), cfg[6 + 2*(case_registers + k)]);
  endtask

  // Every third memory half of the case, so both halves of each lane are read
  task automatic check_case_memory();
    logic [15:0] address;

    for (int k = 0; k < case_memory; k += 3) begin
      address = cfg[5 + 2*(case_registers + k)][15:0];
      if (address >= 16'h4000)
        check_reg(rotated(address), cfg[6 + 2*(case_registers + k)]);
    end
  endtask

  // Words above every PM_LEN of the cases, so no lane plays them
  function automatic logic [15:0] spare_address(int lane, int word);
    return 16'h4000 + 16'h800 * 16'(lane) + 16'(8 * (192 + word));
  endfunction

  function automatic logic [31:0] spare_value(int lane, int word);
    return {8'hC3 ^ 8'(rotation), 8'(lane), 8'(word), 8'h5A};
  endfunction

  // Written while the lanes read their own words, so that some writes wait
  // behind lane reads, and read back once all have ended
  task automatic check_spare_words();
    for (int n = 0; n < LANES; n++)
      for (int w = 0; w < SPARE; w++) begin
        write_reg(spare_address(n, w),     spare_value(n, w));
        write_reg(spare_address(n, w) + 4, ~spare_value(n, w));
      end
    for (int n = 0; n < LANES; n++)
      for (int w = 0; w < SPARE; w++) begin
        check_reg(spare_address(n, w),     spare_value(n, w));
        check_reg(spare_address(n, w) + 4, ~spare_value(n, w));
      end
  endtask

  function automatic int idle_code(int lane);
    return int'(shadow[lane_reg(lane, LEVEL) >> 2][13:8]);
  endfunction

  function automatic int lane_enabled(int lane);
    return int'(shadow[lane_reg(lane, CTRL) >> 2][0]);
  endfunction

  task automatic expect_idle(int lane);
    exp_idle[lane] = idle_code(lane);
    exp_mode[lane] = EXP_IDLE;
  endtask

  task automatic expect_idle_all();
    for (int n = 0; n < LANES; n++)
      expect_idle(n);
  endtask

  task automatic expect_none_all();
    for (int n = 0; n < LANES; n++)
      exp_mode[n] = EXP_NONE;
  endtask

  // Armed lanes show their idle code until mark_out[0] sets word 0. The
  // reference words of a lane are those of its slot.
  task automatic expect_armed(int mask);
    int slot;

    for (int n = 0; n < LANES; n++) begin
      exp_idle[n] = idle_code(n);
      if (mask >> n & 1) begin
        slot         = (n + rotation) % LANES;
        exp_start[n] = NEVER;
        exp_base[n]  = case_base + $countones(slot_mask & ((1 << slot) - 1)) * case_words;
        exp_count[n] = case_words;
        exp_mode[n]  = EXP_RUN;
      end else
        exp_mode[n] = EXP_IDLE;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------
  bit running = 1'b0;

  // Flops start at unknown values in gate-level runs. Nothing is judged until
  // the reset has passed the synchronizers and cleared the outputs. Both
  // resets are also held for three apb_clk edges to keep the APB side from
  // raising a stray request after the core leaves reset.
  task automatic power_up();
    shadow_reset();
    expect_none_all();
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        wait_cycles(16);
        judging       = 1'b1;
        outputs_quiet = 1'b1;
        wait_cycles(8);
      end
      repeat (3) @(posedge apb_clk);
    join
    wait_cycles(1);
    #0.3;
    outputs_quiet = 1'b0;
    core_rst_n    = 1'b1;
    @(posedge apb_clk);
    #2;
    apb_presetn = 1'b1;
    wait_cycles(6);
    expect_idle_all();
    repeat (3) @(posedge apb_clk);
    if (stat_out !== '0 || mark_out !== '0)
      fail($sformatf("after reset mark_out %b stat_out %b", mark_out, stat_out));
  endtask

  task automatic set_trigger_source(int input_index, bit external = 1'b1);
    source = input_index;
    write_reg(SEQ_CTRL, {29'd0, external, 2'(input_index)});
  endtask

  task automatic settle_idle();
    wait_cycles(SETTLE);
    expect_idle_all();
    running = 1'b0;
  endtask

  task automatic go_idle();
    if (!running && stat_out[0] !== 1'b1)
      return;
    if (running)
      expect_none_all();
    write_reg(ARM, 0);
    settle_idle();
  endtask

  task automatic stop();
    expect_none_all();
    write_reg(CMD, 32'h2);
    settle_idle();
    if (stat_out[2] !== 1'b0 || mark_out[1] !== 1'b0)
      fail("still running after CMD.stop");
  endtask

  task automatic arm(int mask);
    if (running)
      expect_none_all();
    else
      expect_armed(mask);
    write_reg(ARM, mask);
    if (running) begin
      wait_cycles(SETTLE);
      expect_armed(mask);
      running = 1'b0;
    end
  endtask

  bit arm_done = 1'b0;

  task automatic arm_background(int mask);
    expect_armed(mask);
    armed_rise = -1;
    arm_done   = 1'b0;
    fork
      begin
        write_reg(ARM, mask);
        arm_done = 1'b1;
      end
    join_none
    while (armed_rise < 0)
      @(negedge core_clk);
    #0.05;
  endtask

  task automatic wait_ready();
    int          waited = 0;
    logic [31:0] status;

    while (stat_out[1] !== 1'b1) begin
      @(negedge core_clk);
      if (++waited == READY_MAX) begin
        read_reg(STATUS, status);
        fail($sformatf("armed lanes never reported ready, STATUS %h", status));
        return;
      end
    end
    #0.01;
  endtask

  // Pulses the unselected inputs first, which must be ignored.
  task automatic trigger_external(output int sampling_edge);
    int marks = mark0_count;

    clear_counts();
    @(posedge core_clk);
    #0.1;
    trig = ~(4'b1 << source);
    wait_cycles(3);
    #0.1;
    trig = '0;
    wait_cycles(3);
    if (mark0_count != marks)
      fail($sformatf("trigger from unselected inputs accepted (source %0d)", source));

    latency_start(1'b1);
    @(posedge core_clk);
    #0.1;
    trig[source] = 1'b1;
    sampling_edge = cyc + 1;
    latency_edge  = sampling_edge;
    wait_cycles(4);
    #0.1;
    trig = '0;
    if (mark0_count != marks + 1)
      fail($sformatf("external trigger at edge %0d not accepted", sampling_edge));
    else if (mark0_cycle != sampling_edge + 1)
      fail($sformatf("trigger sampled at edge %0d accepted at %0d, expected %0d",
                     sampling_edge, mark0_cycle, sampling_edge + 1));
    running = 1'b1;
  endtask

  task automatic trigger_command();
    int marks = mark0_count;

    clear_counts();
    latency_start(1'b0);
    write_reg(CMD, 32'h1);
    wait_cycles(2);
    if (mark0_count != marks + 1)
      fail("CMD.trigger not accepted");
    else
      latency_edge = mark0_cycle;
    running = 1'b1;
  endtask

  task automatic run_case(string name, bit external, int base = 0, int turn = 0);
    int edge_sampled;

    load_case(name, base, turn);
    go_idle();
    program_case();
    arm(case_mask);
    wait_ready();
    if (external)
      trigger_external(edge_sampled);
    else
      trigger_command();
  endtask

  task automatic wait_window();
    wait_until_cycle(mark0_cycle + LATENCY_ACCEPT + case_words + 2);
    check_latency();
  endtask

  // Words skipped while scan_mode was 1 were judged against SCAN_WORD
  task automatic check_words_seen(int mask, int count);
    for (int n = 0; n < LANES; n++)
      if ((mask >> n & 1) && words_checked[n] + scan_skipped[n] < count)
        fail($sformatf("lane %0d compared %0d words and %0d in scan mode, expected %0d", n,
                       words_checked[n], scan_skipped[n], count));
  endtask

  task automatic clear_counts();
    for (int n = 0; n < LANES; n++) begin
      words_checked[n] = 0;
      scan_skipped[n]  = 0;
    end
    codes_matched = 0;
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] status;
    int          window;

    set_trigger_source(2);
    run_case("workload", 1'b1);
    window = case_words;

    wait_cycles(20);
    if (stat_out[2] !== 1'b1 || mark_out[1] !== 1'b1 || stat_out[5] !== 1'b1 || stat_out[6] !== 1'b1)
      fail($sformatf("stat_out %b mark_out %b while running with SSC and SJ", stat_out, mark_out));
    read_reg(STATUS, status);
    if (status[23:16] !== 8'hFF || status[4] !== 1'b0 || status[31:24] !== 8'h00 || status[2] !== 1'b1)
      fail($sformatf("STATUS %h while all lanes run", status));
    check_reg(lane_reg(3, LSTATUS), 32'h2, 32'h6);

    wait_window();
    check_words_seen(8'hFF, window);
    $display("FIGURE samples_per_cycle %0d", codes_matched / window);
    stop();
    check_reg(STATUS, 32'h0);
  endtask

  // Each PRBS file repeats one group of four settings, so four rotations give
  // every lane every order in both formats.
  task automatic test_prbs();
    string names [3] = '{"prbs_a", "prbs_b", "prbs_c"};

    set_trigger_source(0);
    foreach (names[k])
      for (int turn = 0; turn < 4; turn++) begin
        run_case(names[k], turn % 2 == 0, 0, turn);
        wait_window();
        check_words_seen(case_mask, case_words);
      end
    stop();
  endtask

  task automatic test_patterns();
    logic [31:0] status;

    // compliance patterns, all eight in every lane
    set_trigger_source(1);
    for (int turn = 0; turn < LANES; turn++) begin
      run_case("compliance", turn % 2 == 1, 0, turn);
      wait_window();
      check_words_seen(case_mask, case_words);
    end

    // memory in both formats, read back while the lanes play it
    set_trigger_source(3);
    for (int turn = 0; turn < 2; turn++) begin
      run_case("memory_lanes", 1'b1, 0, turn);
      check_case_memory();
      wait_window();
      check_words_seen(case_mask, case_words);
      if (stat_out[4] !== 1'b0)
        fail("underflow flagged on memory lanes");
      read_reg(STATUS, status);
      if (status[31:24] !== 8'h00 || status[23:16] !== 8'(case_mask))
        fail($sformatf("STATUS %h with memory lanes %h running", status, case_mask));
      check_spare_words();
    end
    stop();
  endtask

  // A running lane that is switched to the memory source has no prefetched
  // words and no credits, so its window runs dry.
  task automatic check_underflow(int mask);
    logic [31:0] status;

    if (stat_out[4] !== (mask != 0))
      fail($sformatf("stat_out[4] %b, lanes %h underflowed", stat_out[4], mask));
    read_reg(STATUS, status);
    if (status[4] !== (mask != 0) || status[31:24] !== 8'(mask))
      fail($sformatf("STATUS %h, lanes %h underflowed", status, mask));
    for (int n = 0; n < LANES; n++)
      check_reg(lane_reg(n, LSTATUS), (mask >> n & 1) ? 32'h4 : 32'h0, 32'h4);
  endtask

  task automatic test_underflow();
    int masks [3] = '{8'h5A, 8'hA5, 8'h00};
    logic [31:0] value;

    set_trigger_source(2);
    foreach (masks[round]) begin
      run_case("underflow", round != 1);
      check_underflow(0);

      wait_until_cycle(mark0_cycle + LATENCY_ACCEPT + 24);
      for (int n = 0; n < LANES; n++)
        if (masks[round] >> n & 1) begin
          exp_mode[n] = EXP_NONE;
          value = shadow[lane_reg(n, CTRL) >> 2];
          write_reg(lane_reg(n, CTRL), (value & ~32'hC) | 32'h8);
        end
      wait_cycles(40);
      check_underflow(masks[round]);
      wait_window();
      check_words_seen(case_mask & ~masks[round], case_words);

      // sticky until the next arm
      stop();
      check_underflow(masks[round]);
    end
  endtask

  task automatic test_collide();
    logic [15:0] address;
    int          edge_sampled;

    set_trigger_source(1);
    load_case("collide_old", 0);
    collide_new_base = 1024;
    $readmemh("tests/cases/collide_new.dac", dac_ref, collide_new_base);
    $readmemh("tests/cases/collide.tag", tag_ref);
    go_idle();
    program_case();
    arm(case_mask);
    exp_mode[2] = EXP_COLLIDE;
    wait_ready();
    trigger_external(edge_sampled);

    address = 16'h4000 + 16'h800 * 2 + 16'(8 * cfg[extra_figure(0)]);
    wait_until_cycle(mark0_cycle + LATENCY_ACCEPT + 24);
    write_reg(address,     cfg[extra_figure(1)]);
    write_reg(address + 4, cfg[extra_figure(2)]);
    collide_write_end = apb_end;

    wait_window();
    check_words_seen(case_mask, case_words);
    if (collide_old_seen == 0)
      fail("no old copy of the memory word was compared");
    if (collide_after < 20)
      fail($sformatf("only %0d words compared after the write", collide_after));
    stop();
    check_reg(address,     cfg[extra_figure(1)]);
    check_reg(address + 4, cfg[extra_figure(2)]);
  endtask

  // Pulses must follow the model's spacing, at one fixed offset from it.
  task automatic check_pulses(string name, int pulses [$], int first_figure, int window_start,
                              int window_end);
    int expected [$];
    int offset;
    int count = cfg[first_figure];

    for (int k = 0; k < count; k++)
      expected.push_back(cfg[first_figure + 1 + k]);
    while (pulses.size() > 0 && pulses[0] < window_start)
      void'(pulses.pop_front());
    if (expected.size() == 0 || pulses.size() == 0) begin
      fail($sformatf("%s: %0d pulses seen, %0d expected", name, pulses.size(), expected.size()));
      return;
    end
    offset = pulses[0] - (window_start + expected[0]);
    if (offset < -3 || offset > 16)
      fail($sformatf("%s: first pulse %0d cycles from word %0d", name, offset, expected[0]));
    while (expected.size() > 0 && window_start + expected[$] + offset >= window_end)
      void'(expected.pop_back());
    while (pulses.size() > 0 && pulses[$] >= window_end)
      void'(pulses.pop_back());
    if (pulses.size() != expected.size())
      fail($sformatf("%s: %0d pulses, model %0d", name, pulses.size(), expected.size()));
    for (int k = 0; k < pulses.size() && k < expected.size(); k++)
      if (pulses[k] != window_start + expected[k] + offset)
        fail($sformatf("%s pulse %0d at cycle %0d, model word %0d", name, k, pulses[k], expected[k]));
  endtask

  task automatic run_ssc_case(string name);
    int     lanes;
    int     turns;
    longint rate;
    longint spread;
    longint ppm_centi;
    int     start;

    run_case(name, 1'b1);
    start = mark0_cycle;
    wrap_cycles.delete();
    turn_cycles.delete();
    wait_window();
    check_words_seen(case_mask, case_words);

    lanes = $countones(case_mask);
    for (int k = 0; k < lanes; k++) begin
      rate      = cfg[figure_base + 2*k];
      spread    = cfg[figure_base + 2*k + 1];
      ppm_centi = spread * 100_000_000 / rate;
      $display("%s lane rank %0d: rate %h, peak reduction %0d, %0d.%02d ppm",
               name, k, rate, spread, ppm_centi / 100, ppm_centi % 100);
      if (ppm_centi < 495000 || ppm_centi > 505000)
        fail($sformatf("peak deviation %0d/100 ppm outside 5000 ppm +-1%%", ppm_centi));
    end
    turns = figure_base + 2 * lanes;
    if (cfg[turns] < 2)
      fail($sformatf("%s: %0d SSC turns in the model, spacing unchecked", name, cfg[turns]));
    check_pulses("mark_out[3] SSC turn", turn_cycles, turns, start, start + case_words);
    check_pulses("mark_out[2] SJ wrap", wrap_cycles, turns + 1 + cfg[turns], start,
                 start + case_words);
  endtask

  task automatic test_ssc();
    set_trigger_source(2);
    run_ssc_case("ssc");
    run_ssc_case("ssc_exact");
    run_ssc_case("ssc_below");
    stop();
  endtask

  task automatic test_gating();
    int          edge_sampled;
    logic [31:0] ctrl3;
    logic [31:0] ctrl7;

    set_trigger_source(1);
    load_case("prbs_a", 0);
    program_case();
    ctrl3 = shadow[lane_reg(3, CTRL) >> 2];
    ctrl7 = shadow[lane_reg(7, CTRL) >> 2];
    write_reg(lane_reg(7, CTRL), 32'h0);
    arm(8'hFF);
    exp_mode[7] = EXP_IDLE;
    check_reg(ARM, 32'h7F);
    wait_ready();
    trigger_external(edge_sampled);

    wait_until_cycle(mark0_cycle + LATENCY_ACCEPT + 16);
    exp_mode[3] = EXP_NONE;
    write_reg(lane_reg(3, CTRL), ctrl3 & ~32'h1);
    wait_cycles(SETTLE);
    expect_idle(3);
    check_reg(lane_reg(3, LSTATUS), 32'h0, 32'h2);
    wait_window();
    check_words_seen(8'h77, case_words);

    // enabled again, still idle until armed
    exp_mode[7] = EXP_NONE;
    write_reg(lane_reg(7, LEVEL), 32'h1120);
    write_reg(lane_reg(7, CTRL), ctrl7);
    write_reg(lane_reg(3, CTRL), ctrl3);
    wait_cycles(SETTLE);
    expect_idle(7);
    expect_idle(3);
    wait_cycles(60);

    stop();
    arm(8'hFF);
    check_reg(ARM, 32'hFF);
    wait_ready();
    trigger_external(edge_sampled);
    wait_window();
    check_words_seen(8'hFF, case_words);
    stop();
  endtask

  // Boundary k fits when words 0 to k - 1 are those of the old rate and the
  // next ones those of the new rate taken from word k on. The candidates are
  // the words from the start of the write to SWITCH_REACH cycles after its end.
  localparam int SWITCH_REACH = 24;

  task automatic judge_switch(int n, int new_base, int low, int high);
    int           first      = cfg[extra_figure(1)];
    int           last       = cfg[extra_figure(2)];
    int           length     = cfg[extra_figure(3)];
    int           old_end    = 0;
    int           fits       = 0;
    int           found      = -1;
    int           closest    = -1;
    int           reach_best = -1;
    int           reach;
    int           word;
    int           sample;
    logic [191:0] expected;

    if (switch_count != exp_count[n]) begin
      fail($sformatf("lane %0d: %0d words recorded, expected %0d", n, switch_count, exp_count[n]));
      return;
    end
    if (low < first || high > last) begin
      fail($sformatf("lane %0d: write spans words %0d to %0d, the case covers %0d to %0d", n,
                     low, high, first, last));
      return;
    end

    while (old_end < exp_count[n] && switch_seen[old_end] === dac_ref[exp_base[n] + old_end])
      old_end++;

    for (int k = low; k <= high; k++) begin
      reach = old_end;
      if (old_end >= k) begin
        reach = k;
        while (reach < k + length
               && switch_seen[reach] === dac_ref[new_base + (k - first) * length + reach - k])
          reach++;
        if (reach == k + length) begin
          fits++;
          found = k;
        end
      end
      if (reach > reach_best) begin
        reach_best = reach;
        closest    = k;
      end
    end

    if (fits == 1) begin
      $display("lane %0d takes the new RATE from word %0d, write at words %0d to %0d", n, found,
               low, high - SWITCH_REACH);
      return;
    end
    if (fits > 1) begin
      fail($sformatf("lane %0d: %0d boundaries from word %0d to %0d fit", n, fits, low, high));
      return;
    end

    word     = reach_best;
    expected = word < closest ? dac_ref[exp_base[n] + word]
                              : dac_ref[new_base + (closest - first) * length + word - closest];
    sample   = 0;
    while (sample < 31 && switch_seen[word][6*sample +: 6] === expected[6*sample +: 6])
      sample++;
    fail({$sformatf("lane %0d: no boundary from word %0d to %0d fits; closest from word %0d, ",
                    n, low, high, closest),
          $sformatf("word %0d sample %0d is %0d where %0d is expected", word, sample,
                    switch_seen[word][6*sample +: 6], expected[6*sample +: 6])});
  endtask

  task automatic rate_switch_run(string name, int delay);
    int new_base;
    int low;
    int high;
    int edge_sampled;

    load_case(name, 0);
    new_base = case_words;
    $readmemh({"tests/cases/", name, "_new.dac"}, dac_ref, new_base);
    go_idle();
    program_case();
    arm(case_mask);
    exp_mode[0]  = EXP_SWITCH;
    switch_count = 0;
    wait_ready();
    trigger_external(edge_sampled);

    wait_until_cycle(mark0_cycle + delay);
    write_reg(lane_reg(0, RATE), cfg[extra_figure(0)]);
    low  = apb_start - exp_start[0];
    high = apb_end - exp_start[0] + SWITCH_REACH;

    wait_window();
    check_words_seen(case_mask, case_words);
    judge_switch(0, new_base, low, high);
  endtask

  // Every task called here is expanded at each call site, so the runs share
  // one call site to keep the bench quick to build.
  task automatic test_rate_write();
    string names  [3] = '{"rate_rise", "rate_fall", "rate_rise"};
    int    delays [3] = '{100, 100, 44};

    set_trigger_source(0);
    foreach (names[k])
      rate_switch_run(names[k], delays[k]);
    stop();
  endtask

  // Each sweep puts the write's arrival on eight consecutive cycles, from
  // word 5 to before word 0 and from word 40 back to word 33 of low_rate.
  localparam realtime APB_PERIOD   = 10.0;
  localparam int      STOP_STEPS   = 8;
  localparam int      OFFSET_FIRST = -13;
  localparam int      OFFSET_MID   = -48;
  localparam int      GAP_MID      = 4;

  realtime core_rise   = 0.0;
  realtime core_period = 1.0;

  always @(posedge core_clk) begin
    core_period = $realtime - core_rise;
    core_rise   = $realtime;
  end

  // Number of the first core_clk edge after time t, which is ahead
  function automatic int core_edge_after(realtime t);
    return cyc + int'($ceil((t - core_rise) / core_period));
  endfunction

  // The CTRL write that clears enable is started gap apb_clk edges after a
  // reference edge, so that its access phase begins two edges later. The
  // trigger is sampled offset + step core edges after the first core edge
  // that follows that access edge, one edge later in each run, so the write
  // reaches the lane one cycle earlier in the run each time, whatever the
  // phase of the two clocks.
  task automatic enable_clear_sweep(int lane, int gap, int offset, int steps,
                                    ref int last_words [$]);
    logic [31:0] ctrl = shadow[lane_reg(lane, CTRL) >> 2] | 32'h1;
    int          access_edge;
    int          edge_sampled;
    int          marks;
    int          write_start;
    bit          written;

    for (int step = 0; step < steps; step++) begin
      if (!lane_enabled(lane))
        write_reg(lane_reg(lane, CTRL), ctrl);
      arm(1 << lane);
      wait_ready();
      exp_mode[lane] = EXP_STOP;
      stop_last      = -1;
      stop_ended     = 1'b0;
      clear_counts();
      marks = mark0_count;

      @(posedge apb_clk);
      access_edge  = core_edge_after($realtime + (gap + 2) * APB_PERIOD);
      edge_sampled = access_edge + offset + step;
      written      = 1'b0;
      fork
        begin
          repeat (gap) @(posedge apb_clk);
          write_reg(lane_reg(lane, CTRL), ctrl & ~32'h1);
          write_start = apb_start;
          written     = 1'b1;
        end
      join_none
      if (edge_sampled <= cyc + 1)
        fail($sformatf("trigger edge %0d already passed", edge_sampled));
      wait_until_cycle(edge_sampled - 1);
      #0.1;
      trig[source] = 1'b1;
      wait_cycles(4);
      #0.1;
      trig = '0;
      wait (written);
      running = 1'b1;
      if (mark0_count != marks + 1 || mark0_cycle != edge_sampled + 1)
        fail($sformatf("trigger sampled at edge %0d not accepted", edge_sampled));

      wait_cycles(SETTLE);
      expect_idle(lane);
      check_reg(lane_reg(lane, LSTATUS), 32'h0, 32'h2);
      $display("lane %0d, CTRL write from edge A + %0d: %s", lane, write_start - mark0_cycle,
               stop_last < 0 ? "no run word" : $sformatf("words to %0d", stop_last));
      last_words.push_back(stop_last);
    end
  endtask

  // The first sweep must show a stop just before word 0 and one just after
  // it, and the second a stop just after a word equal to the idle word.
  task automatic test_enable_clear();
    int gaps    [2] = '{0, GAP_MID};
    int offsets [2] = '{OFFSET_FIRST, OFFSET_MID};
    int last_words [$];
    bit before_first;
    bit after_first;
    bit after_idle;

    set_trigger_source(1);
    load_case("low_rate", 0);
    go_idle();
    program_case();

    foreach (gaps[sweep]) begin
      last_words.delete();
      enable_clear_sweep(3, gaps[sweep], offsets[sweep], STOP_STEPS, last_words);
      before_first = 1'b0;
      after_first  = 1'b0;
      after_idle   = 1'b0;
      foreach (last_words[k]) begin
        before_first |= last_words[k] == -1;
        after_first  |= last_words[k] == 0;
        if (last_words[k] >= 1)
          after_idle |= dac_ref[exp_base[3] + last_words[k] - 1] === idle_word(exp_idle[3]);
      end
      if (sweep == 0 && !(before_first && after_first))
        fail("no stop just before and just after word 0 reached the DAC pins");
      if (sweep == 1 && !after_idle)
        fail("no stop in mid-run just after a word equal to the idle word");
    end
    stop();
  endtask

  task automatic test_trigger();
    int delay;
    int marks;
    int edge_sampled;
    logic [31:0] status;

    set_trigger_source(3);

    // idle: ignored
    marks = mark0_count;
    @(posedge core_clk);
    #0.1;
    trig = 4'hF;
    wait_cycles(4);
    #0.1;
    trig = '0;
    write_reg(CMD, 32'h1);
    wait_cycles(30);
    if (mark0_count != marks || stat_out[2:0] !== 3'b000)
      fail("trigger accepted while idle");

    // arm to ready, measured
    load_case("memory", 0);
    program_case();
    arm(case_mask);
    wait_ready();
    delay = ready_rise - armed_rise;
    $display("arm to ready: %0d cycles", delay);
    if (delay < 3)
      fail($sformatf("ready %0d cycles after armed", delay));

    // one cycle before ready: rejected, early flag
    go_idle();
    marks = mark0_count;
    arm_background(case_mask);
    wait_until_cycle(armed_rise + delay - 2);
    #0.1;
    trig[source] = 1'b1;
    wait_ready();
    if (ready_rise != armed_rise + delay)
      fail($sformatf("arm to ready %0d cycles, first arm took %0d", ready_rise - armed_rise, delay));
    wait_cycles(4);
    #0.1;
    trig = '0;
    if (mark0_count != marks)
      fail("trigger one cycle before ready was accepted");
    wait (arm_done);
    if (stat_out[3] !== 1'b1)
      fail("early flag not set by a trigger before ready");
    read_reg(STATUS, status);
    if (status[3] !== 1'b1 || status[0] !== 1'b1 || status[1] !== 1'b1)
      fail($sformatf("STATUS %h after an early trigger", status));

    // first cycle of ready: accepted; every ARM write clears the early flag
    wait_cycles(20);
    if (stat_out[3] !== 1'b1)
      fail("early flag cleared before the next arm");
    go_idle();
    if (stat_out[3] !== 1'b0)
      fail("early flag not cleared by an ARM write");
    arm_background(case_mask);
    wait_until_cycle(armed_rise + delay - 1);
    latency_start(1'b1);
    #0.1;
    trig[source] = 1'b1;
    edge_sampled = cyc + 1;
    latency_edge = edge_sampled;
    clear_counts();
    wait_cycles(4);
    #0.1;
    trig = '0;
    wait (arm_done);
    if (ready_rise != edge_sampled)
      fail($sformatf("ready rose at %0d, trigger sampled at %0d", ready_rise, edge_sampled));
    if (mark0_count != marks + 1 || mark0_cycle != edge_sampled + 1)
      fail($sformatf("trigger in the first ready cycle: marks %0d, accepted at %0d, expected %0d",
                     mark0_count - marks, mark0_cycle, edge_sampled + 1));
    running = 1'b1;

    // running: ignored
    wait_cycles(20);
    marks = mark0_count;
    #0.1;
    trig[source] = 1'b1;
    wait_cycles(3);
    #0.1;
    trig = '0;
    write_reg(CMD, 32'h1);
    if (mark0_count != marks)
      fail("trigger accepted while running");
    wait_window();
    check_words_seen(case_mask, case_words);

    // ARM while running restarts from word 0
    arm(case_mask);
    wait_ready();
    trigger_command();
    wait_window();
    check_words_seen(case_mask, case_words);
    stop();

    // CMD with both bits set stops, and its trigger is ignored
    arm(case_mask);
    wait_ready();
    stop_and_trigger("while ready");
    arm(case_mask);
    wait_ready();
    trigger_command();
    wait_cycles(30);
    stop_and_trigger("while running");
    arm(case_mask);
    wait_ready();
    trigger_external(edge_sampled);
    wait_window();
    check_words_seen(case_mask, case_words);
    stop();
  endtask

  task automatic stop_and_trigger(string when);
    int          marks = mark0_count;
    logic [31:0] status;

    expect_none_all();
    write_reg(CMD, 32'h3);
    settle_idle();
    if (mark0_count != marks)
      fail({"CMD 3 accepted a trigger ", when});
    if (stat_out !== '0 || mark_out !== '0)
      fail($sformatf("CMD 3 %s: stat_out %b mark_out %b", when, stat_out, mark_out));
    read_reg(STATUS, status);
    if (status !== '0)
      fail($sformatf("CMD 3 %s: STATUS %h", when, status));
    check_reg(ARM, 32'h0);
  endtask

  task automatic test_regs();
    logic [31:0] low_word;
    logic [15:0] address;

    // reset values
    check_reg(ID,        ID_VALUE);
    check_reg(SEQ_CTRL,  32'h0);
    check_reg(ARM,       32'h0);
    check_reg(CMD,       32'h0);
    check_reg(STATUS,    32'h0);
    check_reg(SSC_PEAK,  32'h147AE);
    check_reg(SSC_SLOPE, 32'h4B3);
    check_reg(SJ_FREQ,   32'h0);
    foreach (shadow[k])
      if (k >= 64 && k < 192 && (k - 64) / 16 inside {0, 5} && (k % 16) < 10)
        check_reg(16'(4 * k), shadow[k]);
    for (int n = 1; n < LANES; n++)
      if (n != 5)
        check_reg(lane_reg(n, RATE), 32'h0092_AAAB);

    // writable fields; lane 6 stops its own clock, so its DAC is not judged
    exp_mode[6] = EXP_NONE;
    foreach (shadow[k]) begin
      address = 16'(4 * k);
      if (address inside {SEQ_CTRL, SSC_PEAK, SSC_SLOPE, SJ_FREQ}
          || (k >= 160 && k < 176 && field_mask(address) != 0)) begin
        write_reg(address, 32'hFFFF_FFFF);
        check_reg(address, field_mask(address));
        write_reg(address, 32'hA5C3_5A3C);
        check_reg(address, 32'hA5C3_5A3C & field_mask(address));
      end
    end
    for (int n = 0; n < LANES; n++)
      write_reg(lane_reg(n, USER), 32'h7E00_0000 + n * 32'h0101_0001);
    for (int n = 0; n < LANES; n++)
      check_reg(lane_reg(n, USER), 32'h7E00_0000 + n * 32'h0101_0001);

    // byte strobes
    write_reg(SJ_FREQ, 32'h1122_3344);
    write_reg(SJ_FREQ, 32'hAABB_CCDD, 4'b0101);
    check_reg(SJ_FREQ, 32'h11BB_33DD);
    write_reg(SJ_FREQ, 32'h9900_0000, 4'b1000);
    check_reg(SJ_FREQ, 32'h99BB_33DD);
    write_reg(lane_reg(2, TAPS0), 32'h3F3F_3F3F);
    write_reg(lane_reg(2, TAPS0), 32'h0000_0000, 4'b0010);
    check_reg(lane_reg(2, TAPS0), 32'h3F3F_003F);
    write_reg(lane_reg(4, RATE), 32'h0012_3456, 4'b0000);
    check_reg(lane_reg(4, RATE), 32'h0092_AAAB);

    // read-only and write-only
    write_reg(ID, 32'h0);
    check_reg(ID, ID_VALUE);
    check_reg(16'h0003, ID_VALUE);
    write_reg(STATUS, 32'hFFFF_FFFF);
    check_reg(STATUS, 32'h0);
    write_reg(lane_reg(3, LSTATUS), 32'hF);
    check_reg(lane_reg(3, LSTATUS), 32'h0);
    check_reg(CMD, 32'h0);

    // unmapped addresses
    check_error(1'b0, 16'h0020, '0, 4'h0, 1'b1);
    check_error(1'b1, 16'h00FC, 32'h0000_0007);
    check_error(1'b1, 16'h0300, 32'h0000_07FF);
    check_error(1'b0, 16'h0128, '0, 4'h0, 1'b1);
    check_error(1'b1, 16'h0168, 32'h0000_0055);
    check_error(1'b0, 16'h1FFC, '0, 4'h0, 1'b1);
    check_error(1'b1, 16'h2400, 32'hFFFF_FFFF);
    check_error(1'b0, 16'h3FFC, '0, 4'h0, 1'b1);
    check_error(1'b0, 16'h8000, '0, 4'h0, 1'b1);
    check_error(1'b1, 16'hC100, 32'h0000_07FF);
    check_reg(lane_reg(0, CTRL), 32'h0);
    check_reg(lane_reg(1, PHASE), 32'h0);
    check_reg(SJ_FREQ, 32'h99BB_33DD);

    // jitter table, idle and armed
    write_reg(16'h2004, 32'hCAFE_F00D);
    write_reg(16'h23FC, 32'h1357_9BDF);
    check_reg(16'h2004, 32'hCAFE_F00D);
    check_reg(16'h23FC, 32'h1357_9BDF);
    write_reg(lane_reg(0, CTRL), 32'h1);
    write_reg(lane_reg(2, CTRL), 32'h1);
    write_reg(lane_reg(6, CTRL), 32'h0);
    arm(8'hFF);
    check_reg(ARM, 32'h05);
    check_error(1'b1, 16'h2004, 32'h1111_2222);
    check_error(1'b0, 16'h2004);
    check_reg(STATUS, 32'h0000_0503, 32'hFFFF_FF1F);
    check_reg(lane_reg(0, LSTATUS), 32'h9);
    check_reg(lane_reg(1, LSTATUS), 32'h0);
    go_idle();
    check_reg(ARM, 32'h0);
    check_reg(STATUS, 32'h0);
    check_reg(16'h2004, 32'hCAFE_F00D);

    // pattern memory
    address = 16'h4000 + 16'h800 * 3 + 16'h28;
    write_reg(address,     32'h0123_4567);
    write_reg(address + 4, 32'h89AB_CDEF);
    check_reg(address,     32'h0123_4567);
    check_reg(address + 4, 32'h89AB_CDEF);
    check_error(1'b1, address,     32'hFFFF_FFFF, 4'h3);
    check_error(1'b1, address + 4, 32'hFFFF_FFFF, 4'hE);
    check_reg(address,     32'h0123_4567);
    check_reg(address + 4, 32'h89AB_CDEF);

    address = 16'h4000 + 16'h800 * 7 + 16'h7F8;
    read_reg(address, low_word);
    write_reg(address, ~low_word);
    check_reg(address, low_word);
    write_reg(address + 4, 32'h5A5A_0F0F);
    check_reg(address, ~low_word);
    check_reg(address + 4, 32'h5A5A_0F0F);
    check_reg(16'h4000 + 16'h800 * 3 + 16'h28, 32'h0123_4567);
  endtask

  // The access under way is dropped, and the one started in the first cycle
  // after the APB reset must end normally.
  task automatic apb_reset_during(bit write, logic [15:0] address, logic [31:0] data,
                                  logic [15:0] next_address, logic [31:0] next_expected);
    logic [31:0] rdata;
    bit          error;
    bit          dropped;

    fork
      apb_access(write, address, data, 4'hF, rdata, error, dropped);
      begin
        @(posedge penable);
        @(posedge apb_clk);
        #2;
        // The APB side resets synchronously behind a two-flop synchronizer, so
        // PREADY is judged from the third apb_clk edge of the reset.
        apb_presetn = 1'b0;
        repeat (3) @(posedge apb_clk);
        repeat (3) begin
          @(negedge apb_clk);
          if (apb_pready !== 1'b0)
            fail("PREADY high during APB reset");
        end
        @(posedge apb_clk);
        #2;
        apb_presetn = 1'b1;
      end
    join
    if (!dropped)
      fail("access ended normally across an APB reset");

    #1;
    apb_access(1'b0, next_address, '0, 4'h0, rdata, error, dropped, 1'b1);
    if (error || dropped)
      fail("first access after the APB reset ended with PSLVERR");
    else if (rdata !== next_expected)
      fail($sformatf("first read after the APB reset: %h, expected %h", rdata, next_expected));
  endtask

  // Compares every DAC port with the word that the checkers expect in this
  // cycle, and gives how many of the compared words differ from SCAN_WORD.
  task automatic check_ports(string when, output int distinct);
    logic [191:0] expected;
    int           m;

    distinct = 0;
    for (int n = 0; n < LANES; n++) begin
      m = exp_mode[n] == EXP_RUN ? cyc - exp_start[n] : -1;
      if (exp_mode[n] == EXP_IDLE || (exp_mode[n] == EXP_RUN && m < 0))
        expected = idle_word(exp_idle[n]);
      else if (exp_mode[n] == EXP_RUN && m < exp_count[n])
        expected = dac_ref[exp_base[n] + m];
      else
        continue;
      if (expected !== SCAN_WORD)
        distinct++;
      if (dac[n] !== expected)
        fail($sformatf("lane %0d word %0d %s: expected %h seen %h", n, m, when, expected, dac[n]));
    end
  endtask

  // scan_mode is 1 for SCAN_CYCLES core cycles while the lanes play a case.
  // The ports are also judged 0.25 ns after each core edge, after every lane
  // edge of the cycle (at most 0.16 ns later) and before the falling ones.
  task automatic scan_window(int mask);
    int seen_before    [LANES];
    int skipped_before [LANES];
    int distinct_before;
    int distinct;

    wait_cycles(1);
    #0.2;
    check_ports("before scan_mode rises", distinct);
    if (distinct == 0)
      fail("every DAC port expected the scan word before scan_mode rises");
    distinct_before = scan_distinct;
    for (int n = 0; n < LANES; n++) begin
      seen_before[n]    = scan_seen[n];
      skipped_before[n] = scan_skipped[n];
    end

    scan_mode = 1'b1;
    #0.01;
    for (int n = 0; n < LANES; n++)
      expect_scan(n, dac[n], "as it rises");
    repeat (SCAN_CYCLES) begin
      wait_cycles(1);
      #0.2;
      for (int n = 0; n < LANES; n++)
        expect_scan(n, dac[n], "after the lane edges");
    end

    scan_mode = 1'b0;
    #0.01;
    check_ports("as scan_mode falls", distinct);
    for (int n = 0; n < LANES; n++) begin
      if (scan_seen[n] - seen_before[n] != SCAN_CYCLES)
        fail($sformatf("lane %0d judged %0d samples in scan mode, expected %0d", n,
                       scan_seen[n] - seen_before[n], SCAN_CYCLES));
      if ((mask >> n & 1) && scan_skipped[n] - skipped_before[n] != SCAN_CYCLES)
        fail($sformatf("lane %0d skipped %0d reference words in scan mode, expected %0d", n,
                       scan_skipped[n] - skipped_before[n], SCAN_CYCLES));
    end
    if (scan_distinct == distinct_before)
      fail("no reference word of the scan window differs from the scan word");
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;

    set_trigger_source(0);
    run_case("long", 1'b1);

    // scan mode while the lanes play, scan_en low
    wait_until_cycle(mark0_cycle + LATENCY_ACCEPT + 24);
    scan_window(case_mask);
    check_reg(ID, ID_VALUE);
    apb_reset_during(1'b0, SSC_SLOPE, '0, SSC_SLOPE, 32'h8000);
    if (stat_out[2] !== 1'b1)
      fail("APB reset stopped the run");
    wait_window();
    check_words_seen(case_mask, case_words);

    stop();
    arm(case_mask);
    wait_ready();
    trigger_command();
    apb_reset_during(1'b1, SJ_FREQ, 32'h0012_3400, ID, ID_VALUE);
    read_reg(SJ_FREQ, value);
    if (value !== 32'h0 && value !== 32'h0012_3400)
      fail($sformatf("SJ_FREQ %h after a dropped write", value));
    shadow[SJ_FREQ >> 2] = value;
    wait_cycles(40);
    #3;
    apb_presetn = 1'b0;
    wait_cycles(30);
    apb_presetn = 1'b1;
    check_reg(lane_reg(2, CTRL), shadow[lane_reg(2, CTRL) >> 2]);
    wait_window();
    check_words_seen(case_mask, case_words);
    stop();

    // APB reset in scan mode
    scan_mode = 1'b1;
    apb_reset_during(1'b0, SSC_SLOPE, '0, SSC_PEAK, shadow[SSC_PEAK >> 2]);
    check_reg(lane_reg(5, CTRL), shadow[lane_reg(5, CTRL) >> 2]);
    scan_mode = 1'b0;
    check_reg(ID, ID_VALUE);
  endtask

  task automatic pad_accesses();
    while (apb_count % 2 != parity)
      check_reg(ID, ID_VALUE);
    $display("%0d accesses before the core reset", apb_count);
  endtask

  task automatic core_reset_begin();
    #0.3;
    core_rst_n = 1'b0;
    expect_none_all();
    wait_cycles(12);
    shadow_reset();
    expect_idle_all();
    running = 1'b0;
    wait_cycles(4);
    outputs_quiet = 1'b1;
  endtask

  task automatic check_after_core_reset();
    check_reg(SSC_PEAK,  32'h147AE);
    check_reg(SSC_SLOPE, 32'h4B3);
    check_reg(SEQ_CTRL,  32'h0);
    check_reg(ARM,       32'h0);
    check_reg(STATUS,    32'h0);
    check_reg(lane_reg(1, CTRL),  32'h0);
    check_reg(lane_reg(6, CTRL),  32'h0);
    check_reg(lane_reg(6, LEVEL), 32'h2020);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic [31:0] low_word;
    logic [31:0] high_word;
    logic [15:0] address;
    bit          error;
    bit          dropped;
    bit          pending_error;
    bit          pending_dropped;
    bit          pending_done;
    int          pending_end;
    int          release_cycle;

    set_trigger_source(1);
    address   = 16'h4000 + 16'h800 * 4 + 16'h38;
    low_word  = 32'h0BAD_CAFE;
    high_word = 32'hFEED_1234;
    write_reg(address,     low_word);
    write_reg(address + 4, high_word);
    run_case("long", 1'b1);
    pad_accesses();
    wait_cycles(30);

    // reset in mid-traffic, accesses during it end at once
    core_reset_begin();
    apb_access(1'b0, ID, '0, 4'h0, rdata, error, dropped);
    if (dropped || error !== 1'b1)
      fail("read during core reset ended without PSLVERR");
    apb_access(1'b1, SSC_SLOPE, 32'h0000_0777, 4'hF, rdata, error, dropped);
    if (dropped || error !== 1'b1)
      fail("write during core reset ended without PSLVERR");
    wait_cycles(20);

    // access in the first cycle after the reset: normal, or PSLVERR and no effect
    @(posedge apb_clk);
    #3;
    outputs_quiet = 1'b0;
    core_rst_n    = 1'b1;
    #1;
    apb_access(1'b1, SJ_FREQ, 32'h00AB_CDEF, 4'hF, rdata, error, dropped, 1'b1);
    if (dropped)
      fail("first access after the core reset was dropped");
    if (!error)
      shadow[SJ_FREQ >> 2] = 32'h00AB_CDEF;
    $display("first access after the core reset: PSLVERR %0d", error);
    check_reg(SJ_FREQ, shadow[SJ_FREQ >> 2]);
    check_after_core_reset();
    check_reg(address,     low_word);
    check_reg(address + 4, high_word);

    set_trigger_source(2);
    run_case("after_reset", 1'b0);
    wait_window();
    check_words_seen(case_mask, case_words);

    // reset with an access under way: PSLVERR after the reset, not replayed
    pad_accesses();
    pending_done = 1'b0;
    fork
      begin
        apb_access(1'b1, SSC_PEAK, 32'h0000_1111, 4'hF, rdata, pending_error, pending_dropped);
        pending_end  = cyc;
        pending_done = 1'b1;
      end
    join_none
    @(posedge psel);
    #11;
    core_reset_begin();
    wait_cycles(60);
    outputs_quiet = 1'b0;
    core_rst_n    = 1'b1;
    release_cycle = cyc;
    wait (pending_done);
    if (pending_dropped || pending_error !== 1'b1)
      fail("access pending at the core reset ended without PSLVERR");
    else if (pending_end <= release_cycle)
      fail($sformatf("pending access ended at cycle %0d, before the reset ended at %0d",
                     pending_end, release_cycle));
    check_reg(SSC_PEAK, 32'h147AE);
    check_after_core_reset();

    // core resets shorter than one apb_clk period: the request is still in
    // the core synchronizer, then the acknowledge is up but not yet seen
    short_core_reset(0.2);
    short_core_reset(6.0);
    wait_cycles(40);
  endtask

  task automatic short_core_reset(real offset_ns);
    logic [31:0] rdata;
    bit          error;
    bit          dropped;
    bit          done;
    int          end_cycle;
    int          release_cycle;

    set_trigger_source(2);
    run_case("after_reset", 1'b0);
    wait_cycles(30);
    done = 1'b0;
    fork
      begin
        apb_access(1'b0, SEQ_CTRL, '0, 4'h0, rdata, error, dropped);
        end_cycle = cyc;
        done      = 1'b1;
      end
    join_none

    // The APB side raises its request on the first apb_clk edge of the access
    @(posedge psel);
    @(posedge apb_clk);
    #(offset_ns);
    expect_none_all();
    core_rst_n = 1'b0;
    #4.4;
    core_rst_n    = 1'b1;
    release_cycle = cyc;

    while (!done && cyc < release_cycle + ERROR_MAX)
      wait_cycles(1);
    if (!done)
      fail($sformatf("access pending at a short core reset (%0.1f ns) still open after %0d cycles",
                     offset_ns, ERROR_MAX));
    else if (dropped || error !== 1'b1)
      fail($sformatf("access pending at a short core reset (%0.1f ns) ended without PSLVERR",
                     offset_ns));
    wait (done);
    $display("short core reset at %0.1f ns: access ended %0d cycles after it",
             offset_ns, end_cycle - release_cycle);

    shadow_reset();
    running = 1'b0;
    settle_idle();
    if (stat_out !== '0 || mark_out !== '0)
      fail($sformatf("after a short core reset mark_out %b stat_out %b", mark_out, stat_out));
    check_reg(ID, ID_VALUE);
    check_after_core_reset();
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------
  // +test holds one test name or several separated by commas. Each test is
  // called from one place only, because every call expands the whole task,
  // so listed tests run in the order below.
  localparam string TESTS [13] = '{"workload", "prbs", "patterns", "collide", "ssc",
                                   "rate_write", "gating", "enable_clear", "trigger", "regs",
                                   "apb_reset", "core_reset", "underflow"};

  function automatic bit listed(string name);
    int first = 0;

    for (int k = 0; k <= test.len(); k++)
      if (k == test.len() || test[k] == ",") begin
        if (test.substr(first, k - 1) == name)
          return 1'b1;
        first = k + 1;
      end
    return 1'b0;
  endfunction

  task automatic check_test_names();
    int items = 1;
    int named = 0;

    for (int k = 0; k < test.len(); k++)
      items += test[k] == ",";
    foreach (TESTS[t])
      named += listed(TESTS[t]);
    if (named != items)
      fail({"unknown test in ", test});
  endtask

  initial begin
    #0.01;
    $display("test %s, core period %0.6f ns, apb phase %0.2f ns", test, period_ns, apb_phase_ns);
    check_test_names();
    power_up();
    if (listed("workload"))     test_workload();
    if (listed("prbs"))         test_prbs();
    if (listed("patterns"))     test_patterns();
    if (listed("collide"))      test_collide();
    if (listed("ssc"))          test_ssc();
    if (listed("rate_write"))   test_rate_write();
    if (listed("gating"))       test_gating();
    if (listed("enable_clear")) test_enable_clear();
    if (listed("trigger"))      test_trigger();
    if (listed("regs"))         test_regs();
    if (listed("apb_reset"))    test_apb_reset();
    if (listed("core_reset"))   test_core_reset();
    if (listed("underflow"))    test_underflow();
    wait_cycles(20);
    finish();
  end

endmodule
