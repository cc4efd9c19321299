// ============================================================================
// pgp_pkg.sv : package whose dimension latency is over the limit
// ============================================================================

package pgp_pkg;
  localparam int DIM_LATENCY = 10;
endpackage
