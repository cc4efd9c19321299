// ============================================================================
// pgp_rowid_delay.sv : row-ID delay matched to the search
// ============================================================================

module pgp_rowid_delay
  import pgp_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        reset_n,
  input  logic [LANES-1:0]            valid_in,
  input  logic [LANES*ROWID_BITS-1:0] rowid_in,
  output logic [LANES-1:0]            valid_out,
  output logic [LANES*ROWID_BITS-1:0] rowid_out,
  output logic                        busy
);

  logic [LANES-1:0]            valid_q [DIM_LATENCY];
  logic [LANES*ROWID_BITS-1:0] rowid_q [DIM_LATENCY];

  // ==========================================================================
  // Delay line
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    for (int stage = 0; stage < DIM_LATENCY; stage++) begin
      if (!reset_n) begin
        valid_q[stage] <= '0;
      end else if (stage == 0) begin
        valid_q[stage] <= valid_in;
      end else begin
        valid_q[stage] <= valid_q[stage-1];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    rowid_q[0] <= rowid_in;
    for (int stage = 1; stage < DIM_LATENCY; stage++) begin
      rowid_q[stage] <= rowid_q[stage-1];
    end
  end

  assign valid_out = valid_q[DIM_LATENCY-1];
  assign rowid_out = rowid_q[DIM_LATENCY-1];

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic any_valid;

  always_comb begin
    any_valid = 1'b0;
    for (int stage = 0; stage < DIM_LATENCY; stage++) begin
      any_valid = any_valid || valid_q[stage] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= any_valid;
    end
  end

endmodule
