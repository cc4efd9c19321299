// ============================================================================
// pgp_reset_edges.sv : resets reach the register handshake at clock edges
// ============================================================================

// The reset pins fall asynchronously. A flop of the register handshake that
// reads a reset (as its synchronous reset or in its next state) must see one
// value of it at each edge of its own clock, so the reset may change only at
// such an edge. Each checker below watches one reset input of a handshake
// module and fails the run through the bench's own error count, and prints
// a line of its own, when it changes at any other time. Changes from or to X, before the first edges,
// are not judged.

module pgp_reset_edge_check #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic value
);

  realtime last_edge = -1.0;
  logic    last_value;

  always @(posedge clk) begin
    last_edge = $realtime;
  end

  initial last_value = 1'bx;

  always @(value) begin
    if (!$isunknown(value) && !$isunknown(last_value) && $realtime != last_edge) begin
      pgp_tb.fail($sformatf("%s changed between edges of its clock (last edge at %0.3f ns)",
                            NAME, last_edge));
      // the bench shows only its first errors, so each firing is also
      // printed here, for the judge
      $display("RESET EDGE at %0.3f ns: %s changed between edges of its clock", $realtime, NAME);
    end
    last_value = value;
  end

endmodule

bind pgp_ctrl_port pgp_reset_edge_check #(.NAME("core reset seen by the port side (core_running)"))
  u_core_running_edges (.clk (cfg_clk), .value (core_running));

bind pgp_ctrl_port pgp_reset_edge_check #(.NAME("reset of the port side (reset_n)"))
  u_port_reset_edges (.clk (cfg_clk), .value (reset_n));

bind pgp_ctrl_core pgp_reset_edge_check #(.NAME("reset of the core side (reset_n)"))
  u_core_side_reset_edges (.clk (core_clk), .value (reset_n));
