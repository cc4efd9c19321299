// ============================================================================
// pgp_pkg.sv : sizes shared by every level
// ============================================================================

package pgp_pkg;

  // search
  localparam int SPLITTERS   = 63;
  localparam int LEVELS      = 6;
  localparam int KEY_BITS    = 24;
  localparam int INDEX_BITS  = 6;
  localparam int DIM_LATENCY = 9;
  localparam int MAX_WIDTH   = (SPLITTERS == 63) ? 6 : 5;

  // tuples and lanes
  localparam int LANES        = 4;
  localparam int DIMS         = 4;
  localparam int TUPLE_BITS   = 128;
  localparam int ROWID_BITS   = 32;
  localparam int CELL_BITS    = 8;
  localparam int LANE_CREDITS = 16;

  // banks
  localparam int BANKS      = 8;
  localparam int ROWS       = 32;
  localparam int SLOTS      = 8;
  localparam int LINE_BITS  = 512;

  // scan
  // The buffer partition holds over half of the scan flops, so it gets nine
  // of the fifteen core_clk chains to keep them equal in length.
  localparam int DIM_CHAINS = 2;
  localparam int BUF_CHAINS = 9;
  localparam int TOP_CHAINS = 16;

endpackage
