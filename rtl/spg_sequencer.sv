// ============================================================================
// spg_sequencer.sv : arm, trigger and stop sequencing
// ============================================================================

module spg_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Triggers
  input  logic [3:0]  trig_in,
  input  logic [1:0]  trig_src,
  input  logic        trig_ext,

  // Commands
  input  logic        arm_write,
  input  logic [7:0]  arm_mask,
  input  logic        cmd_trigger,
  input  logic        cmd_stop,

  // Lanes
  input  logic [7:0]  lane_enable,
  input  logic [7:0]  lane_ready,
  input  logic [7:0]  lane_underflow,
  output logic [7:0]  armed_lanes,
  output logic [7:0]  lane_arm,
  output logic [7:0]  lane_start,
  output logic [7:0]  lane_stop,

  // Engines and status
  input  logic [31:0] sj_freq,
  input  logic        pm_waiting,
  output logic        restart,
  output logic        armed,
  output logic        running,
  output logic        idle,
  output logic [4:0]  seq_status,
  output logic [1:0]  mark,
  output logic [7:0]  stat
);

  // --------------------------------------------------------------------------
  // Trigger input
  // --------------------------------------------------------------------------
  logic [3:0] trig_now;
  logic [3:0] trig_last;
  logic       ext_edge;
  logic       trigger;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_now  <= '0;
      trig_last <= '0;
    end else begin
      trig_now  <= trig_in;
      trig_last <= trig_now;
    end
  end

  assign ext_edge = trig_ext && trig_now[trig_src] && !trig_last[trig_src];
  assign trigger  = ext_edge || cmd_trigger;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  logic       ready;
  logic       early;
  logic       underflow;
  logic [7:0] ready_fresh;
  logic [7:0] underflow_fresh;
  logic [7:0] arm_lanes;
  logic       all_ready;
  logic       accept_mark;

  // A lane's ready and underflow count only after the lane has shown them
  // low since the arm. The collect registers still carry the previous run's
  // values for a few cycles after the arm goes out.
  assign arm_lanes = arm_mask & lane_enable;
  assign all_ready = &(~armed_lanes | (ready_fresh & lane_ready));
  assign restart   = trigger && armed && ready && !arm_write && !cmd_stop;
  assign idle      = !armed && !running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed           <= 1'b0;
      running         <= 1'b0;
      ready           <= 1'b0;
      early           <= 1'b0;
      underflow       <= 1'b0;
      armed_lanes     <= '0;
      ready_fresh     <= '0;
      underflow_fresh <= '0;
      lane_arm        <= '0;
      lane_start      <= '0;
      lane_stop       <= '0;
      accept_mark     <= 1'b0;
    end else begin
      lane_arm    <= '0;
      lane_start  <= '0;
      lane_stop   <= '0;
      accept_mark <= 1'b0;
      ready       <= armed && all_ready && !arm_write && !cmd_stop && !restart;

      if (arm_write) begin
        armed           <= arm_mask != '0;
        running         <= 1'b0;
        armed_lanes     <= arm_lanes;
        early           <= 1'b0;
        underflow       <= 1'b0;
        ready_fresh     <= '0;
        underflow_fresh <= '0;
        lane_arm        <= arm_lanes;
        lane_stop       <= ~arm_lanes;
      end else begin
        ready_fresh     <= ready_fresh | ~lane_ready;
        underflow_fresh <= underflow_fresh | ~lane_underflow;
        if (|(armed_lanes & underflow_fresh & lane_underflow)) begin
          underflow <= 1'b1;
        end

        if (cmd_stop) begin
          armed       <= 1'b0;
          running     <= 1'b0;
          armed_lanes <= '0;
          lane_stop   <= '1;
        end else if (restart) begin
          armed       <= 1'b0;
          running     <= 1'b1;
          lane_start  <= armed_lanes;
          accept_mark <= 1'b1;
        end else if (trigger && armed) begin
          early <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------
  logic ssc_active;
  logic sj_active;
  logic pm_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssc_active <= 1'b0;
      sj_active  <= 1'b0;
      pm_wait    <= 1'b0;
    end else begin
      ssc_active <= (running || restart) && !arm_write && !cmd_stop;
      sj_active  <= (running || restart) && !arm_write && !cmd_stop && sj_freq != '0;
      pm_wait    <= pm_waiting;
    end
  end

  assign mark       = {running, accept_mark};
  assign seq_status = {underflow, early, running, ready, armed};
  assign stat       = {pm_wait, sj_active, ssc_active, underflow, early, running, ready, armed};

endmodule
