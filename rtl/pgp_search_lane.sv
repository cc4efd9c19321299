// ============================================================================
// pgp_search_lane.sv : six-level pipelined splitter search
// ============================================================================

module pgp_search_lane
  import pgp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          key_valid,
  input  logic [KEY_BITS-1:0]           key_in,
  input  logic [SPLITTERS*KEY_BITS-1:0] splitters,
  output logic                          res_valid,
  output logic [KEY_BITS-1:0]           res_key,
  output logic [INDEX_BITS-1:0]         res_index
);

  localparam int WIDEST = 2 ** (LEVELS - 1);

  // A position whose table index is SPLITTERS or more is not stored, and
  // counts as larger than every key.
  function automatic logic stored(int level, int position);
    return 2 ** level - 1 + position < SPLITTERS;
  endfunction

  // ==========================================================================
  // Splitters by level
  // ==========================================================================

  logic [LEVELS-1:0][WIDEST-1:0][KEY_BITS-1:0] level_splitter;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDEST; i++) begin : g_position
      localparam int N = 2 ** l - 1 + i;
      if (i < 2 ** l && N < SPLITTERS) begin : g_stored
        assign level_splitter[l][i] = splitters[N*KEY_BITS +: KEY_BITS];
      end else begin : g_empty
        assign level_splitter[l][i] = '0;
      end
    end
  end

  // ==========================================================================
  // Key and valid delay
  // ==========================================================================

  // Registers are numbered by the rising edge after key_in at which they
  // load, so key_q[s] and index_s always belong to the same key.

  logic [DIM_LATENCY:1]               valid_q;
  logic [DIM_LATENCY:1][KEY_BITS-1:0] key_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      valid_q <= '0;
      key_q   <= '0;
    end else begin
      valid_q <= {valid_q[DIM_LATENCY-1:1], key_valid};
      key_q   <= {key_q[DIM_LATENCY-1:1], key_in};
    end
  end

  assign res_valid = valid_q[DIM_LATENCY];
  assign res_key   = key_q[DIM_LATENCY];

  // ==========================================================================
  // Levels 0 to 3, select and compare in one cycle
  // ==========================================================================

  logic [0:0] index_2;
  logic [1:0] index_3;
  logic [2:0] index_4;
  logic [3:0] index_5;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      index_2 <= '0;
      index_3 <= '0;
      index_4 <= '0;
      index_5 <= '0;
    end else begin
      index_2 <= stored(0, 0) && key_q[1] >= level_splitter[0][0];
      index_3 <= {index_2, stored(1, int'(index_2)) && key_q[2] >= level_splitter[1][index_2]};
      index_4 <= {index_3, stored(2, int'(index_3)) && key_q[3] >= level_splitter[2][index_3]};
      index_5 <= {index_4, stored(3, int'(index_4)) && key_q[4] >= level_splitter[3][index_4]};
    end
  end

  // ==========================================================================
  // Level 4, select then compare
  // ==========================================================================

  logic [3:0]          index_6;
  logic [KEY_BITS-1:0] candidate_6;
  logic [4:0]          index_7;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      index_6     <= '0;
      candidate_6 <= '0;
      index_7     <= '0;
    end else begin
      index_6     <= index_5;
      candidate_6 <= level_splitter[4][index_5];
      index_7     <= {index_6, stored(4, int'(index_6)) && key_q[6] >= candidate_6};
    end
  end

  // ==========================================================================
  // Level 5, select then compare
  // ==========================================================================

  logic [4:0] index_8;

  if (SPLITTERS > WIDEST - 1) begin : g_last_level
    logic [KEY_BITS-1:0]   candidate_8;
    logic [INDEX_BITS-1:0] index_9;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        index_8     <= '0;
        candidate_8 <= '0;
        index_9     <= '0;
      end else begin
        index_8     <= index_7;
        candidate_8 <= level_splitter[5][index_7];
        index_9     <= {index_8, stored(5, int'(index_8)) && key_q[8] >= candidate_8};
      end
    end

    assign res_index = index_9;
  end else begin : g_no_last_level
    logic [4:0] index_9;

    always_ff @(posedge core_clk) begin
      if (!reset_n) begin
        index_8 <= '0;
        index_9 <= '0;
      end else begin
        index_8 <= index_7;
        index_9 <= index_8;
      end
    end

    // No splitter is stored at level 5, so its result bit is always 0.
    assign res_index = {index_9, 1'b0};
  end

endmodule
