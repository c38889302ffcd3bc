// ============================================================================
// spg_reg_bridge.sv : core side of the APB crossing
// ============================================================================

module spg_reg_bridge (
  input  logic        clk,
  input  logic        rst_n,

  // Crossing from apb_clk
  input  logic        req,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        in_reset,

  // Register block
  output logic        bus_valid,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  logic req_sync;

  spg_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    START,
    IDLE,
    BUSY,
    DRAIN,
    ACKED
  } state_t;

  state_t state;

  // START is the first state after reset. A request that is already high
  // there began before or during the reset and gets an error acknowledge.
  // DRAIN lets an access that lost its request (APB reset) finish without an
  // acknowledge, so it is never taken for the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= START;
      ack       <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= 1'b0;
      case (state)
        START: begin
          if (req_sync) begin
            ack   <= 1'b1;
            state <= ACKED;
          end else begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (req_sync) begin
            bus_valid <= 1'b1;
            state     <= BUSY;
          end
        end

        BUSY: begin
          if (!req_sync) begin
            state <= bus_done ? IDLE : DRAIN;
          end else if (bus_done) begin
            ack   <= 1'b1;
            state <= ACKED;
          end
        end

        DRAIN: begin
          if (bus_done) begin
            state <= IDLE;
          end
        end

        ACKED: begin
          if (!req_sync) begin
            ack   <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response data stays unreset so a core reset cannot change it while the
  // APB side samples a late acknowledge.
  always_ff @(posedge clk) begin
    if (rst_n && state == START && req_sync) begin
      ack_rdata <= '0;
      ack_error <= 1'b1;
    end else if (state == BUSY && req_sync && bus_done) begin
      ack_rdata <= bus_rdata;
      ack_error <= bus_error;
    end
  end

  // Reset level for the APB side
  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

endmodule
