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

  // core_running comes from a cfg_clk register: at each edge it tells
  // whether the core ran at the edge before, when the host sampled reg_ack
  // as it stood in ack_before. The host has seen reg_ack once it was high at
  // an edge with the core running (ack_seen). A core reset withdraws a
  // request whose reg_ack the host has not seen, and raises it again after
  // the reset. Once the host has seen reg_ack, a core reset ends the access:
  // reg_ack stays low until the host lowers reg_req, and the request is not
  // raised again. reg_ack can therefore rise only for an access carried out
  // after the last core reset, and rises once for each request.
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE,
    PORT_RELEASE,
    PORT_WITHDRAW,
    PORT_COMPLETE
  } port_state_t;

  port_state_t state;
  logic        ack_before;
  logic        ack_seen;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state           <= PORT_IDLE;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
      reg_ack         <= 1'b0;
      reg_rdata       <= '0;
      ack_before      <= 1'b0;
      ack_seen        <= 1'b0;
    end else begin
      ack_before <= reg_ack;
      if (ack_before && core_running) begin
        ack_seen <= 1'b1;
      end
      case (state)
        PORT_IDLE: begin
          if (reg_req && core_running && !acknowledge_seen) begin
            state           <= PORT_REQUEST;
            request         <= 1'b1;
            request_write   <= reg_write;
            request_address <= reg_addr;
            request_wdata   <= reg_wdata;
            ack_seen        <= 1'b0;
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
            state   <= ack_seen ? PORT_COMPLETE : PORT_WITHDRAW;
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
        PORT_COMPLETE: begin
          if (!reg_req) begin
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
