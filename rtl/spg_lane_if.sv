// ============================================================================
// spg_lane_if.sv : core_clk interface rank and lane registers
// ============================================================================

module spg_lane_if (
  input  logic        core_clk,
  input  logic        lane_clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        ctl_arm,
  input  logic        ctl_start,
  input  logic        ctl_stop,
  input  logic [17:0] mod_ssc,
  input  logic [23:0] mod_sj,
  input  logic [63:0] pm_rdata,
  input  logic        pm_rvalid,

  input  logic        credit,
  input  logic        ready,
  input  logic        running,
  input  logic        underflow,
  output logic        pm_credit,
  output logic        sts_ready,
  output logic        sts_running,
  output logic        sts_underflow,

  output logic        reset_early,
  output logic        reset,
  output logic        arm,
  output logic        start,
  output logic        stop,
  output logic [17:0] ssc,
  output logic [23:0] sj,
  output logic [63:0] pm_word,
  output logic        pm_valid,

  output logic        enable,
  output logic        pam3,
  output logic [1:0]  source,
  output logic [2:0]  order,
  output logic [1:0]  cpat,
  output logic        ssc_en,
  output logic        sj_en,
  output logic [23:0] rate,
  output logic [23:0] phase,
  output logic [30:0] seed,
  output logic [29:0] taps,
  output logic [5:0]  offset,
  output logic [5:0]  idle_code,
  output logic [31:0] user
);

  // --------------------------------------------------------------------------
  // Register indexes
  // --------------------------------------------------------------------------
  localparam logic [3:0] CTRL  = 4'd0;
  localparam logic [3:0] RATE  = 4'd1;
  localparam logic [3:0] PHASE = 4'd2;
  localparam logic [3:0] SEED  = 4'd3;
  localparam logic [3:0] TAPS0 = 4'd4;
  localparam logic [3:0] TAPS1 = 4'd5;
  localparam logic [3:0] LEVEL = 4'd6;
  localparam logic [3:0] USER  = 4'd7;

  // --------------------------------------------------------------------------
  // Memory read data, rising core_clk
  // --------------------------------------------------------------------------
  logic [63:0] pm_rdata_q;
  logic        pm_rvalid_q;

  always_ff @(posedge core_clk) begin
    pm_rdata_q  <= pm_rdata;
    pm_rvalid_q <= pm_rvalid;
  end

  // --------------------------------------------------------------------------
  // Falling-edge rank
  // --------------------------------------------------------------------------
  logic        rank_reset;
  logic        rank_cfg_valid;
  logic [3:0]  rank_cfg_addr;
  logic [31:0] rank_cfg_wdata;
  logic        rank_arm;
  logic        rank_start;
  logic        rank_stop;
  logic [17:0] rank_ssc;
  logic [23:0] rank_sj;
  logic [63:0] rank_pm_word;
  logic        rank_pm_valid;

  always_ff @(negedge core_clk) begin
    rank_reset     <= !rst_n;
    rank_cfg_valid <= cfg_valid;
    rank_cfg_addr  <= cfg_addr;
    rank_cfg_wdata <= cfg_wdata;
    rank_arm       <= ctl_arm;
    rank_start     <= ctl_start;
    rank_stop      <= ctl_stop;
    rank_ssc       <= mod_ssc;
    rank_sj        <= mod_sj;
    rank_pm_word   <= pm_rdata_q;
    rank_pm_valid  <= pm_rvalid_q;
  end

  // The outputs are cleared by the core reset directly, so the top never
  // counts a credit or status from a lane that has not left reset yet.
  always_ff @(negedge core_clk) begin
    if (!rst_n) begin
      pm_credit     <= 1'b0;
      sts_ready     <= 1'b0;
      sts_running   <= 1'b0;
      sts_underflow <= 1'b0;
    end else begin
      pm_credit     <= credit;
      sts_ready     <= ready;
      sts_running   <= running;
      sts_underflow <= underflow;
    end
  end

  // --------------------------------------------------------------------------
  // Reset pipeline
  // --------------------------------------------------------------------------
  // reset_early opens the clock gate one cycle before reset reaches the
  // gated flops, so they see at least one reset edge.
  always_ff @(posedge lane_clk) begin
    reset_early <= rank_reset;
    reset       <= reset_early;
  end

  // --------------------------------------------------------------------------
  // lane_clk capture
  // --------------------------------------------------------------------------
  logic        cfg_write;
  logic [3:0]  cfg_index;
  logic [31:0] cfg_value;

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      cfg_write <= 1'b0;
      arm       <= 1'b0;
      start     <= 1'b0;
      stop      <= 1'b0;
      pm_valid  <= 1'b0;
    end else begin
      cfg_write <= rank_cfg_valid;
      arm       <= rank_arm;
      start     <= rank_start;
      stop      <= rank_stop;
      pm_valid  <= rank_pm_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    cfg_index <= rank_cfg_addr;
    cfg_value <= rank_cfg_wdata;
    ssc       <= rank_ssc;
    sj        <= rank_sj;
    pm_word   <= rank_pm_word;
  end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      enable    <= 1'b0;
      pam3      <= 1'b0;
      source    <= 2'd0;
      order     <= 3'd0;
      cpat      <= 2'd0;
      ssc_en    <= 1'b0;
      sj_en     <= 1'b0;
      rate      <= 24'h92AAAB;
      phase     <= 24'h0;
      seed      <= 31'h7FFFFFFF;
      taps      <= 30'h00000600;
      offset    <= 6'h20;
      idle_code <= 6'h20;
      user      <= 32'h0;
    end else if (cfg_write) begin
      case (cfg_index)
        CTRL: begin
          enable <= cfg_value[0];
          pam3   <= cfg_value[1];
          source <= cfg_value[3:2];
          order  <= cfg_value[6:4];
          cpat   <= cfg_value[8:7];
          ssc_en <= cfg_value[9];
          sj_en  <= cfg_value[10];
        end
        RATE:  rate  <= cfg_value[23:0];
        PHASE: phase <= cfg_value[23:0];
        SEED:  seed  <= cfg_value[30:0];
        TAPS0: taps[23:0]  <= {cfg_value[29:24], cfg_value[21:16], cfg_value[13:8], cfg_value[5:0]};
        TAPS1: taps[29:24] <= cfg_value[5:0];
        LEVEL: begin
          offset    <= cfg_value[5:0];
          idle_code <= cfg_value[13:8];
        end
        USER:  user  <= cfg_value;
        default: ;
      endcase
    end
  end

endmodule
