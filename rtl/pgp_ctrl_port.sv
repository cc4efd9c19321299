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

  // core_running comes from a cfg_clk register of the synchronized core
  // reset, and reg_ack leaves this module only through it: the pin is the
  // AND of cfg_clk registers, so it changes only at cfg_clk edges, and what
  // the host's register takes at an edge is what these registers held in the
  // cycle before it. A core reset thus lowers reg_ack at the cfg_clk edge at
  // which core_running falls, and this side knows at each edge whether the
  // host has taken reg_ack high (ack_seen). One edge later the handshake
  // follows the host's view: a request whose reg_ack the host has not taken
  // is withdrawn and raised again after the reset; one whose reg_ack it has
  // taken is complete and is not raised again. reg_ack then stays low until
  // the register behind the pin has been cleared, and rises once for each
  // request.
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_REQUEST,
    PORT_ACKNOWLEDGE,
    PORT_RELEASE,
    PORT_WITHDRAW,
    PORT_COMPLETE
  } port_state_t;

  port_state_t state;
  logic        ack_q;
  logic        ack_seen;

  assign reg_ack = ack_q && core_running && reset_n;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      state           <= PORT_IDLE;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
      ack_q           <= 1'b0;
      reg_rdata       <= '0;
      ack_seen        <= 1'b0;
    end else begin
      // the host's register takes reg_ack as it stands before this edge
      if (ack_q && core_running) begin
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
            ack_q     <= 1'b1;
            reg_rdata <= acknowledge_rdata;
          end
        end
        PORT_ACKNOWLEDGE: begin
          // reg_ack has been low since the edge before this one, and the
          // host took it low there, so ack_seen is complete. A host that has
          // seen reg_ack and already lowered reg_req may raise its next
          // request at once, so COMPLETE is entered only while reg_req is
          // still high, and sees it low at a later edge.
          if (!core_running) begin
            state   <= !ack_seen ? PORT_WITHDRAW :
                       reg_req   ? PORT_COMPLETE : PORT_IDLE;
            request <= 1'b0;
            ack_q   <= 1'b0;
          end else if (!reg_req) begin
            state   <= PORT_RELEASE;
            request <= 1'b0;
          end
        end
        PORT_RELEASE: begin
          if (!core_running) begin
            state   <= PORT_WITHDRAW;
            ack_q   <= 1'b0;
          end else if (!acknowledge_seen) begin
            state   <= PORT_IDLE;
            ack_q   <= 1'b0;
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
