// ============================================================================
// pgp_ctrl_port.sv : cfg_clk side of the register handshake
// ============================================================================

module pgp_ctrl_port (
  input  logic        cfg_clk,
  input  logic        reset_n,
  input  logic        core_running,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_rdata
);

  // ==========================================================================
  // Acknowledge synchronizer
  // ==========================================================================

  logic acknowledge_seen;

  pgp_sync u_acknowledge_sync (
    .clk   (cfg_clk),
    .rst_n (reset_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // core_running falls at once with the core reset pin. A core reset seen
  // before the host has lowered reg_req withdraws the request, so reg_ack
  // can only answer an access carried out after the last core reset.
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE,
    PORT_RELEASE,
    PORT_WITHDRAW
  } port_state_t;

  port_state_t state;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state           <= PORT_IDLE;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (reg_req && core_running && !acknowledge_seen) begin
            state           <= PORT_REQUEST;
            request         <= 1'b1;
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_wdata   <= reg_wdata;
          end
        end
        PORT_REQUEST: begin
          if (!core_running) begin
            state     <= PORT_WITHDRAW;
            request   <= 1'b0;
          end else if (!reg_req) begin
            state     <= PORT_RELEASE;
            request   <= 1'b0;
          end else if (acknowledge_seen) begin
            state     <= PORT_ACKNOWLEDGE;
            reg_ack   <= 1'b1;
            reg_rdata <= acknowledge_rdata;
          end
        end
        PORT_ACKNOWLEDGE: begin
          if (!core_running) begin
            state   <= PORT_WITHDRAW;
            request <= 1'b0;
            reg_ack <= 1'b0;
          end else if (!reg_req) begin
            state   <= PORT_RELEASE;
            request <= 1'b0;
          end
        end
        PORT_RELEASE: begin
          if (!core_running) begin
            state   <= PORT_WITHDRAW;
            reg_ack <= 1'b0;
          end else if (!acknowledge_seen) begin
            state   <= PORT_IDLE;
            reg_ack <= 1'b0;
          end
        end
        PORT_WITHDRAW: begin
          if (core_running && !acknowledge_seen) begin
            state <= PORT_IDLE;
          end
        end
        default: begin
          state <= PORT_IDLE;
        end
      endcase
    end
  end

endmodule
