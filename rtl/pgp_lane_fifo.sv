// ============================================================================
// pgp_lane_fifo.sv : lane register, tuple FIFO and credit return
// ============================================================================

module pgp_lane_fifo
  import pgp_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lane input
  input  logic                  lane_valid,
  input  logic [TUPLE_BITS-1:0] lane_tuple,
  input  logic [CELL_BITS-1:0]  lane_cell,
  output logic                  lane_credit,

  // head to the allocator
  output logic                  head_valid,
  output logic [CELL_BITS-1:0]  head_cell,
  output logic [BANKS-1:0]      head_bank_select,
  output logic [ROWS-1:0]       head_row_select,
  output logic [CELL_BITS-1:0]  next_cell_on_pop,
  output logic [CELL_BITS-1:0]  next_cell_on_hold,
  input  logic                  pop,

  // popped tuple to the banks
  output logic [TUPLE_BITS-1:0] popped_tuple,

  output logic                  idle
);

  localparam int DEPTH      = LANE_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = CELL_BITS + TUPLE_BITS;
  localparam int BANK_BITS  = $clog2(BANKS);

  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Lane register
  // ==========================================================================

  logic                  push_q;
  logic [ENTRY_BITS-1:0] push_entry_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      push_q       <= 1'b0;
      push_entry_q <= '0;
    end else begin
      push_q       <= lane_valid;
      push_entry_q <= {lane_cell, lane_tuple};
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // Pointers are one-hot, so each entry read is one AND-OR level.
  logic [DEPTH-1:0]      write_slot_q;
  logic [DEPTH-1:0]      read_slot_q;
  logic [DEPTH-1:0]      popped_slot_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  head_valid_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      write_slot_q  <= DEPTH'(1);
      read_slot_q   <= DEPTH'(1);
      popped_slot_q <= DEPTH'(1);
      count_q       <= '0;
      head_valid_q  <= 1'b0;
    end else begin
      if (push_q) begin
        write_slot_q <= {write_slot_q[DEPTH-2:0], write_slot_q[DEPTH-1]};
      end
      if (pop) begin
        read_slot_q <= {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
      end
      popped_slot_q <= read_slot_q;
      count_q       <= count_q + COUNT_BITS'(push_q) - COUNT_BITS'(pop);
      head_valid_q  <= push_q || count_q > COUNT_BITS'(pop);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [ENTRY_BITS-1:0] entry [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  load;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] entry_q;

    assign load = (push_q && write_slot_q[slot]) || !reset_n_q;

    pgp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!reset_n_q) begin
        entry_q <= '0;
      end else begin
        entry_q <= push_entry_q;
      end
    end

    assign entry[slot] = entry_q;
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  // The head cell is held in its own register, with its bank and row
  // decoded, because the allocator's grant loop starts from it. Both
  // choices for the next head are formed before pop arrives.
  logic [DEPTH-1:0]     after_head_slot;
  logic [CELL_BITS-1:0] after_head_cell;
  logic [CELL_BITS-1:0] push_cell;
  logic [CELL_BITS-1:0] cell_on_pop;
  logic [CELL_BITS-1:0] cell_on_hold;
  logic [BANKS-1:0]     bank_on_pop;
  logic [BANKS-1:0]     bank_on_hold;
  logic [ROWS-1:0]      row_on_pop;
  logic [ROWS-1:0]      row_on_hold;
  logic [CELL_BITS-1:0] head_cell_q;
  logic [BANKS-1:0]     head_bank_select_q;
  logic [ROWS-1:0]      head_row_select_q;

  assign after_head_slot = {read_slot_q[DEPTH-2:0], read_slot_q[DEPTH-1]};
  assign push_cell       = push_entry_q[ENTRY_BITS-1:TUPLE_BITS];

  always_comb begin
    after_head_cell = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      after_head_cell = after_head_cell | ({CELL_BITS{after_head_slot[slot]}} & entry[slot][ENTRY_BITS-1:TUPLE_BITS]);
    end
  end

  always_comb begin
    cell_on_pop = count_q > COUNT_BITS'(1) ? after_head_cell : push_cell;
    bank_on_pop = BANKS'(1) << cell_on_pop[BANK_BITS-1:0];
    row_on_pop  = ROWS'(1) << cell_on_pop[CELL_BITS-1:BANK_BITS];
    if (count_q == '0) begin
      cell_on_hold = push_cell;
      bank_on_hold = BANKS'(1) << push_cell[BANK_BITS-1:0];
      row_on_hold  = ROWS'(1) << push_cell[CELL_BITS-1:BANK_BITS];
    end else begin
      cell_on_hold = head_cell_q;
      bank_on_hold = head_bank_select_q;
      row_on_hold  = head_row_select_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      head_cell_q        <= '0;
      head_bank_select_q <= '0;
      head_row_select_q  <= '0;
    end else if (pop) begin
      head_cell_q        <= cell_on_pop;
      head_bank_select_q <= bank_on_pop;
      head_row_select_q  <= row_on_pop;
    end else begin
      head_cell_q        <= cell_on_hold;
      head_bank_select_q <= bank_on_hold;
      head_row_select_q  <= row_on_hold;
    end
  end

  assign head_valid       = head_valid_q;
  assign head_cell        = head_cell_q;
  assign head_bank_select = head_bank_select_q;
  assign head_row_select  = head_row_select_q;

  assign next_cell_on_pop  = cell_on_pop;
  assign next_cell_on_hold = cell_on_hold;

  // ==========================================================================
  // Popped tuple
  // ==========================================================================

  // An entry popped at one edge is read by the banks in the next cycle. It
  // cannot be written again by then, because its credit has not returned.
  always_comb begin
    popped_tuple = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      popped_tuple = popped_tuple | ({TUPLE_BITS{popped_slot_q[slot]}} & entry[slot][TUPLE_BITS-1:0]);
    end
  end

  assign idle = !push_q && count_q == '0;

  // ==========================================================================
  // Credit return
  // ==========================================================================

  logic popped_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      popped_q    <= 1'b0;
      lane_credit <= 1'b0;
    end else begin
      popped_q    <= pop;
      lane_credit <= popped_q;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state breaks these invariants until the reset has
  // reached this unit, so the checks wait for one reset cycle.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_on && reset_n_q && rst_n) begin
      assert (!(push_q && count_q == COUNT_BITS'(DEPTH)));
      assert (!(pop && count_q == '0));
      assert (head_valid_q == (count_q != '0));
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (read_slot_q[slot] && count_q != '0) begin
          assert (head_cell_q == entry[slot][ENTRY_BITS-1:TUPLE_BITS]);
        end
      end
    end
  end

endmodule
