// ============================================================================
// pgp_ctrl_core.sv : core side of the register handshake
// ============================================================================

module pgp_ctrl_core (
  input  logic        core_clk,
  input  logic        reset_n,
  input  logic        core_ready,

  // port side, qualified by request
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] acknowledge_rdata,

  // register block
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // Request synchronizer
  // ==========================================================================

  logic request_seen;

  pgp_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (reset_n),
    .d     (request),
    .q     (request_seen)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // This side is cleared by the register port reset only. A core reset in
  // the middle of an access abandons it, and the port side then withdraws
  // the request and raises it again.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACKNOWLEDGE,
    CORE_ABANDON
  } core_state_t;

  core_state_t state;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state             <= CORE_IDLE;
      acknowledge       <= 1'b0;
      acknowledge_rdata <= '0;
      access_valid      <= 1'b0;
      access_write      <= 1'b0;
      access_address    <= '0;
      access_wdata      <= '0;
    end else begin
      access_valid <= 1'b0;
      case (state)
        CORE_IDLE: begin
          if (request_seen && core_ready) begin
            state          <= CORE_ACCESS;
            access_valid   <= 1'b1;
            access_write   <= request_write;
            access_address <= request_address;
            access_wdata   <= request_wdata;
          end
        end
        CORE_ACCESS: begin
          if (!core_ready) begin
            state             <= CORE_ABANDON;
          end else if (access_done) begin
            state             <= CORE_ACKNOWLEDGE;
            acknowledge       <= 1'b1;
            acknowledge_rdata <= access_rdata;
          end
        end
        CORE_ACKNOWLEDGE: begin
          if (!request_seen) begin
            state       <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        CORE_ABANDON: begin
          if (!request_seen) begin
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
