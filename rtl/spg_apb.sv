// ============================================================================
// spg_apb.sv : APB4 slave and request side of the crossing
// ============================================================================

module spg_apb (
  input  logic        apb_clk,
  input  logic        rst_n,

  // APB4
  input  logic        psel,
  input  logic        pwrite,
  input  logic [15:2] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Crossing to core_clk
  output logic        req,
  output logic        held_write,
  output logic [15:2] held_addr,
  output logic [31:0] held_wdata,
  output logic [3:0]  held_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_in_reset
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------
  logic ack_sync;
  logic core_in_reset_sync;

  spg_sync u_ack_sync (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  spg_sync u_core_reset_sync (
    .clk (apb_clk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    REQUEST,
    RESPOND
  } state_t;

  state_t     state;
  logic [1:0] settle_count;

  // After a reset the request stays low for a few cycles before the
  // acknowledge is trusted again. An access that the reset dropped may still
  // raise a short acknowledge, and the core must see the request low before
  // a new one rises.
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      state        <= SETTLE;
      settle_count <= '0;
      req          <= 1'b0;
      pready       <= 1'b0;
      pslverr      <= 1'b0;
      prdata       <= '0;
    end else begin
      case (state)
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (psel) begin
            if (core_in_reset_sync) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
              prdata  <= '0;
              state   <= RESPOND;
            end else if (!ack_sync) begin
              req   <= 1'b1;
              state <= REQUEST;
            end
          end
        end

        REQUEST: begin
          if (ack_sync) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= ack_error;
            prdata  <= ack_rdata;
            state   <= RESPOND;
          end
        end

        RESPOND: begin
          pready  <= 1'b0;
          pslverr <= 1'b0;
          state   <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held access
  // --------------------------------------------------------------------------
  // Not reset, so an APB reset cannot change them under a core access
  always_ff @(posedge apb_clk) begin
    if (state == IDLE && psel && !core_in_reset_sync && !ack_sync) begin
      held_write <= pwrite;
      held_addr  <= paddr;
      held_wdata <= pwdata;
      held_strb  <= pstrb;
    end
  end

endmodule
