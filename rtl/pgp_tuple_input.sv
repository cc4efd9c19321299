// ============================================================================
// pgp_tuple_input.sv : beat register, lane credits and tin_ready
// ============================================================================

module pgp_tuple_input
  import pgp_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  reset_n,

  // tuple input stream
  input  logic                  tin_valid,
  output logic                  tin_ready,
  input  logic [LINE_BITS-1:0]  tin_data,
  input  logic [LANES-1:0]      tin_keep,

  // lanes
  output logic [LANES-1:0]      lane_valid,
  output logic [LINE_BITS-1:0]  lane_tuple,
  input  logic [LANES-1:0]      lane_credit,

  // register block
  input  logic                  hold,
  output logic [2:0]            accepted_tuples,
  output logic                  credits_full,
  output logic                  credits_home
);

  localparam int COUNT_BITS = $clog2(LANE_CREDITS + 1);

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic accept;

  assign accept = tin_valid && tin_ready;

  // The data register loads every cycle, so the 445 ps input budget of
  // tin_data meets no enable. lane_valid qualifies it.
  always_ff @(posedge core_clk) begin
    lane_tuple <= tin_data;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= {LANES{accept}} & tin_keep;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [LANES-1:0]      returned_q;
  logic                  hold_q;
  logic [COUNT_BITS-1:0] credits_q    [LANES];
  logic [COUNT_BITS-1:0] credits_next [LANES];
  logic [LANES-1:0]      room;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      returned_q <= '0;
      hold_q     <= 1'b0;
    end else begin
      returned_q <= lane_credit;
      hold_q     <= hold;
    end
  end

  // A credit leaves with lane_valid, one cycle after acceptance. The ready
  // term below covers the beat that may be accepted at the coming edge, so
  // tin_valid selects between one and two free entries.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      credits_next[lane] = credits_q[lane] - COUNT_BITS'(lane_valid[lane]) + COUNT_BITS'(returned_q[lane]);
      if (accept && tin_keep[lane]) begin
        room[lane] = credits_next[lane] > COUNT_BITS'(1);
      end else begin
        room[lane] = credits_next[lane] != '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        credits_q[lane] <= COUNT_BITS'(LANE_CREDITS);
      end else begin
        credits_q[lane] <= credits_next[lane];
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      tin_ready <= 1'b0;
    end else begin
      tin_ready <= &room && !hold_q;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic       all_home;
  logic [2:0] tuple_count;

  always_comb begin
    tuple_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tuple_count = tuple_count + 3'(lane_valid[lane]);
    end
  end

  always_comb begin
    all_home = lane_valid == '0;
    for (int lane = 0; lane < LANES; lane++) begin
      all_home = all_home && credits_q[lane] == COUNT_BITS'(LANE_CREDITS);
    end
  end

  // credits_home is only raised once the hold has arrived and tin_ready is
  // low, so the drain sequence can trust it without counting cycles.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      accepted_tuples <= '0;
      credits_full    <= 1'b1;
      credits_home    <= 1'b0;
    end else begin
      accepted_tuples <= tuple_count;
      credits_full    <= all_home;
      credits_home    <= all_home && hold_q && !tin_ready;
    end
  end

endmodule
