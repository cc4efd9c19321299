// ============================================================================
// pgp_cell_join.sv : interval indices to cell, tuple rebuild
// ============================================================================

module pgp_cell_join
  import pgp_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             reset_n,

  // search results
  input  logic [LANES-1:0]                 res_valid,
  input  logic [DIMS*LANES*KEY_BITS-1:0]   res_key,
  input  logic [DIMS*LANES*INDEX_BITS-1:0] res_index,
  input  logic [LANES*ROWID_BITS-1:0]      res_rowid,

  // field widths, w0 in bits [3:0]
  input  logic [DIMS*4-1:0]                widths,

  // buffer partition
  output logic [LANES-1:0]                 lane_valid,
  output logic [LANES*TUPLE_BITS-1:0]      lane_tuple,
  output logic [LANES*CELL_BITS-1:0]       lane_cell,
  output logic                             busy
);

  // ==========================================================================
  // Field placement
  // ==========================================================================

  // The widths change only between jobs, so the shift and offset of each
  // field are kept in registers of their own. Field 0 always starts at bit 0.
  logic [2:0] shift    [DIMS];
  logic [3:0] offset   [DIMS];
  logic [2:0] shift_q  [DIMS];
  logic [3:0] offset_q [1:DIMS-1];

  always_comb begin
    offset[0] = '0;
    for (int dim = 0; dim < DIMS; dim++) begin
      shift[dim] = 3'(INDEX_BITS) - widths[4*dim +: 3];
      if (dim > 0) begin
        offset[dim] = offset[dim-1] + widths[4*(dim-1) +: 4];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    shift_q <= shift;
    for (int dim = 1; dim < DIMS; dim++) begin
      offset_q[dim] <= offset[dim];
    end
  end

  // ==========================================================================
  // Stage 1: fields and tuple
  // ==========================================================================

  logic [LANES-1:0]      valid_q;
  logic [TUPLE_BITS-1:0] tuple_q [LANES];
  logic [INDEX_BITS-1:0] field_q [LANES][DIMS];

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= res_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      tuple_q[lane][TUPLE_BITS-1 -: ROWID_BITS] <= res_rowid[ROWID_BITS*lane +: ROWID_BITS];
      for (int dim = 0; dim < DIMS; dim++) begin
        tuple_q[lane][KEY_BITS*dim +: KEY_BITS] <= res_key[(LANES*dim + lane)*KEY_BITS +: KEY_BITS];
        field_q[lane][dim] <= res_index[(LANES*dim + lane)*INDEX_BITS +: INDEX_BITS] >> shift_q[dim];
      end
    end
  end

  // ==========================================================================
  // Stage 2: cell number
  // ==========================================================================

  logic [CELL_BITS-1:0] cell_number [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      cell_number[lane] = CELL_BITS'(field_q[lane][0]);
      for (int dim = 1; dim < DIMS; dim++) begin
        cell_number[lane] = cell_number[lane] | (CELL_BITS'(field_q[lane][dim]) << offset_q[dim]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= valid_q;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tuple[TUPLE_BITS*lane +: TUPLE_BITS] <= tuple_q[lane];
      lane_cell[CELL_BITS*lane +: CELL_BITS]    <= cell_number[lane];
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= valid_q != '0 || lane_valid != '0;
    end
  end

endmodule
