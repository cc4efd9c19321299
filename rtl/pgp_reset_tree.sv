// ============================================================================
// pgp_reset_tree.sv : core reset synchronizer and register tree
// ============================================================================

module pgp_reset_tree
  import pgp_pkg::*;
#(
  parameter int UNITS = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [DIMS-1:0]  dim_rst_n,
  output logic             buf_rst_n,
  output logic [UNITS-1:0] unit_reset_n
);

  logic synchronized_n;

  pgp_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (synchronized_n)
  );

  // ==========================================================================
  // Tree stages
  // ==========================================================================

  // Stage 2 feeds each partition, which registers rst_n once more, and the
  // top, whose stage 3 copies follow here. Every core register therefore
  // leaves reset at the same edge. The copies are equal registers, and
  // synthesis must keep them apart so that each can sit beside its loads.
  logic stage_one;
  logic stage_two;

  always_ff @(posedge core_clk) begin
    stage_one <= synchronized_n;
  end

  always_ff @(posedge core_clk) begin
    stage_two <= stage_one;
    dim_rst_n <= {DIMS{stage_one}};
    buf_rst_n <= stage_one;
  end

  always_ff @(posedge core_clk) begin
    unit_reset_n <= {UNITS{stage_two}};
  end

endmodule
