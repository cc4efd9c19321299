// ============================================================================
// pgp_dim.sv : dimension partition, splitter table and four lanes
// ============================================================================

module pgp_dim
  import pgp_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [DIM_CHAINS-1:0]       scan_in,
  output logic [DIM_CHAINS-1:0]       scan_out,
  input  logic [LANES-1:0]            key_valid,
  input  logic [LANES*KEY_BITS-1:0]   key_in,
  output logic [LANES-1:0]            res_valid,
  output logic [LANES*KEY_BITS-1:0]   res_key,
  output logic [LANES*INDEX_BITS-1:0] res_index,
  input  logic                        spl_write,
  input  logic [INDEX_BITS-1:0]       spl_addr,
  input  logic [KEY_BITS-1:0]         spl_wdata,
  output logic [KEY_BITS-1:0]         spl_rdata
);

  // Chains are stitched in layout.
  assign scan_out = '0;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  // One copy for the table and one for each lane, all at the same depth.
  logic [LANES:0] reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= {(LANES + 1){rst_n}};
  end

  // ==========================================================================
  // Splitter table
  // ==========================================================================

  logic [SPLITTERS*KEY_BITS-1:0] splitters;

  pgp_splitter_table u_table (
    .core_clk  (core_clk),
    .reset_n   (reset_n_q[LANES]),
    .scan_en   (scan_en),
    .spl_write (spl_write),
    .spl_addr  (spl_addr),
    .spl_wdata (spl_wdata),
    .spl_rdata (spl_rdata),
    .splitters (splitters)
  );

  // ==========================================================================
  // Search lanes
  // ==========================================================================

  for (genvar t = 0; t < LANES; t++) begin : g_lane
    pgp_search_lane u_lane (
      .core_clk  (core_clk),
      .reset_n   (reset_n_q[t]),
      .key_valid (key_valid[t]),
      .key_in    (key_in[t*KEY_BITS +: KEY_BITS]),
      .splitters (splitters),
      .res_valid (res_valid[t]),
      .res_key   (res_key[t*KEY_BITS +: KEY_BITS]),
      .res_index (res_index[t*INDEX_BITS +: INDEX_BITS])
    );
  end

endmodule
