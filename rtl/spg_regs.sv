// ============================================================================
// spg_regs.sv : register file, lane mirrors and access decode
// ============================================================================

module spg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   mirror_rst_n,   // each lane's mirrors, same cycle as rst_n

  // Access from the bridge, held stable by the APB side
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:2]  bus_addr,
  input  logic [31:0]  bus_wdata,
  input  logic [3:0]   bus_strb,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,
  output logic         bus_error,

  // Settings
  output logic [1:0]   seq_src,
  output logic         seq_ext,
  output logic [17:0]  ssc_peak,
  output logic [19:0]  ssc_slope,
  output logic [31:0]  sj_freq,
  output logic [7:0]   lane_enable,
  output logic [63:0]  pm_len,

  // Sequencer commands
  output logic         arm_write,
  output logic [7:0]   arm_mask,
  output logic         cmd_trigger,
  output logic         cmd_stop,

  // Status
  input  logic         seq_idle,
  input  logic [4:0]   seq_status,
  input  logic [7:0]   armed_lanes,
  input  logic [7:0]   lane_ready,
  input  logic [7:0]   lane_running,
  input  logic [7:0]   lane_underflow,

  // Lane configuration
  output logic [7:0]   cfg_valid,
  output logic [3:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,

  // Memory access
  output logic         mem_write,
  output logic [31:0]  mem_wdata,
  output logic [7:0]   jit_word,
  output logic         jit_valid,
  input  logic         jit_done,
  input  logic [31:0]  jit_rdata,
  output logic [7:0]   pm_word,
  output logic         pm_high,
  output logic [7:0]   pm_valid,
  input  logic [7:0]   pm_done,
  input  logic [255:0] pm_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5350_4731;

  // --------------------------------------------------------------------------
  // Field masks and reset values
  // --------------------------------------------------------------------------
  function automatic logic [31:0] lane_field_mask(input logic [2:0] index);
    case (index)
      3'd0:    lane_field_mask = 32'h0000_07FF;
      3'd1:    lane_field_mask = 32'h00FF_FFFF;
      3'd2:    lane_field_mask = 32'h00FF_FFFF;
      3'd3:    lane_field_mask = 32'h7FFF_FFFF;
      3'd4:    lane_field_mask = 32'h3F3F_3F3F;
      3'd5:    lane_field_mask = 32'h0000_003F;
      3'd6:    lane_field_mask = 32'h0000_3F3F;
      default: lane_field_mask = 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] lane_reset_value(input logic [2:0] index);
    case (index)
      3'd1:    lane_reset_value = 32'h0092_AAAB;
      3'd3:    lane_reset_value = 32'h7FFF_FFFF;
      3'd4:    lane_reset_value = 32'h0000_1800;
      3'd6:    lane_reset_value = 32'h0000_2020;
      default: lane_reset_value = 32'h0000_0000;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Access capture
  // --------------------------------------------------------------------------
  logic        acc_go;
  logic        acc_write;
  logic [15:2] acc_addr;
  logic [31:0] acc_wdata;
  logic [3:0]  acc_strb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_go <= 1'b0;
    end else begin
      acc_go <= bus_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      acc_write <= bus_write;
      acc_addr  <= bus_addr;
      acc_wdata <= bus_wdata;
      acc_strb  <= bus_strb;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  logic        sel_global;
  logic        sel_lane;
  logic        sel_jitter;
  logic        sel_pattern;
  logic [2:0]  global_index;
  logic [2:0]  lane_sel;
  logic [3:0]  lane_index;
  logic [2:0]  pm_lane;
  logic        full_strobe;
  logic [31:0] strobe_mask;

  assign sel_global   = acc_addr[15:5] == '0;
  assign sel_lane     = acc_addr[15:10] == '0 && (acc_addr[9:8] == 2'b01 || acc_addr[9:8] == 2'b10) && acc_addr[5:2] <= 4'd9;
  assign sel_jitter   = acc_addr[15:10] == 6'b001000;
  assign sel_pattern  = acc_addr[15:14] == 2'b01;
  assign global_index = acc_addr[4:2];
  assign lane_sel     = {acc_addr[9], acc_addr[7:6]};
  assign lane_index   = acc_addr[5:2];
  assign pm_lane      = acc_addr[13:11];
  assign full_strobe  = acc_strb == 4'hF;
  assign strobe_mask  = {{8{acc_strb[3]}}, {8{acc_strb[2]}}, {8{acc_strb[1]}}, {8{acc_strb[0]}}};

  assign mem_write = acc_write;
  assign mem_wdata = acc_wdata;
  assign jit_word  = acc_addr[9:2];
  assign pm_word   = acc_addr[10:3];
  assign pm_high   = acc_addr[2];

  // --------------------------------------------------------------------------
  // Global registers
  // --------------------------------------------------------------------------
  logic [2:0]  seq_ctrl;
  logic [31:0] global_value;
  logic [31:0] global_merged;
  logic        global_write;

  assign seq_src = seq_ctrl[1:0];
  assign seq_ext = seq_ctrl[2];

  always_comb begin
    case (global_index)
      3'd0:    global_value = ID_VALUE;
      3'd1:    global_value = {29'd0, seq_ctrl};
      3'd2:    global_value = {24'd0, armed_lanes};
      3'd4:    global_value = {lane_underflow, lane_running, lane_ready, 3'd0, seq_status};
      3'd5:    global_value = {14'd0, ssc_peak};
      3'd6:    global_value = {12'd0, ssc_slope};
      3'd7:    global_value = sj_freq;
      default: global_value = '0;
    endcase
  end

  assign global_merged = (global_value & ~strobe_mask) | (acc_wdata & strobe_mask);
  assign global_write  = acc_go && acc_write && sel_global;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_ctrl  <= '0;
      ssc_peak  <= 18'h147AE;
      ssc_slope <= 20'h004B3;
      sj_freq   <= '0;
    end else if (global_write) begin
      case (global_index)
        3'd1:    seq_ctrl  <= global_merged[2:0];
        3'd5:    ssc_peak  <= global_merged[17:0];
        3'd6:    ssc_slope <= global_merged[19:0];
        3'd7:    sj_freq   <= global_merged;
        default: ;
      endcase
    end
  end

  // ARM and CMD act only when their byte is strobed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_write   <= 1'b0;
      cmd_trigger <= 1'b0;
      cmd_stop    <= 1'b0;
    end else begin
      arm_write   <= global_write && global_index == 3'd2 && acc_strb[0];
      cmd_trigger <= global_write && global_index == 3'd3 && acc_strb[0] && acc_wdata[0];
      cmd_stop    <= global_write && global_index == 3'd3 && acc_strb[0] && acc_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (global_write && global_index == 3'd2) begin
      arm_mask <= acc_wdata[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Lane register mirrors
  // --------------------------------------------------------------------------
  logic [31:0] lane_reg [8][8];
  logic [7:0]  lane_pm_len [8];
  logic [31:0] lane_mirror_value;
  logic [31:0] lane_value;
  logic [31:0] lane_merged;
  logic        lane_write;

  assign lane_mirror_value = lane_reg[lane_sel][lane_index[2:0]];

  always_comb begin
    case (lane_index)
      4'd8:    lane_value = {24'd0, lane_pm_len[lane_sel]};
      4'd9:    lane_value = {28'd0, armed_lanes[lane_sel], lane_underflow[lane_sel], lane_running[lane_sel], lane_ready[lane_sel]};
      default: lane_value = lane_mirror_value;
    endcase
  end

  assign lane_merged = ((lane_value & ~strobe_mask) | (acc_wdata & strobe_mask)) & lane_field_mask(lane_index[2:0]);
  assign lane_write  = acc_go && acc_write && sel_lane;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int index = 0; index < 8; index++) begin
        if (!mirror_rst_n[lane]) begin
          lane_reg[lane][index] <= lane_reset_value(3'(index));
        end else if (lane_write && lane_sel == 3'(lane) && lane_index == 4'(index)) begin
          lane_reg[lane][index] <= lane_merged;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!mirror_rst_n[lane]) begin
        lane_pm_len[lane] <= 8'hFF;
      end else if (lane_write && lane_sel == 3'(lane) && lane_index == 4'd8) begin
        lane_pm_len[lane] <= lane_merged[7:0];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_enable[lane]   = lane_reg[lane][0][0];
      pm_len[8*lane +: 8] = lane_pm_len[lane];
    end
  end

  // Whole merged value goes to the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        cfg_valid[lane] <= lane_write && lane_sel == 3'(lane) && !lane_index[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_write) begin
      cfg_addr  <= lane_index;
      cfg_wdata <= lane_merged;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  logic       mem_wait;
  logic       mem_allowed;
  logic [2:0] wait_lane;
  logic       wait_jitter;

  assign mem_allowed = !acc_write || full_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_done  <= 1'b0;
      mem_wait  <= 1'b0;
      jit_valid <= 1'b0;
      pm_valid  <= '0;
    end else begin
      bus_done  <= 1'b0;
      jit_valid <= 1'b0;
      pm_valid  <= '0;

      if (acc_go) begin
        if (sel_jitter && seq_idle && mem_allowed) begin
          jit_valid <= 1'b1;
          mem_wait  <= 1'b1;
        end else if (sel_pattern && mem_allowed) begin
          pm_valid[pm_lane] <= 1'b1;
          mem_wait          <= 1'b1;
        end else begin
          bus_done <= 1'b1;
        end
      end

      if (mem_wait && (wait_jitter ? jit_done : pm_done[wait_lane])) begin
        bus_done <= 1'b1;
        mem_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (acc_go) begin
      wait_lane   <= pm_lane;
      wait_jitter <= sel_jitter;
    end
  end

  // Unmapped addresses, jitter table while not idle and partial memory
  // writes end with an error and read as zero.
  always_ff @(posedge clk) begin
    if (acc_go) begin
      if (sel_global) begin
        bus_rdata <= global_value;
        bus_error <= 1'b0;
      end else if (sel_lane) begin
        bus_rdata <= lane_value;
        bus_error <= 1'b0;
      end else if (sel_jitter && seq_idle && mem_allowed) begin
        bus_error <= 1'b0;
      end else if (sel_pattern && mem_allowed) begin
        bus_error <= 1'b0;
      end else begin
        bus_rdata <= '0;
        bus_error <= 1'b1;
      end
    end else if (mem_wait) begin
      bus_rdata <= wait_jitter ? jit_rdata : pm_rdata[32*wait_lane +: 32];
    end
  end

endmodule
