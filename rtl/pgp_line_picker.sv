// ============================================================================
// pgp_line_picker.sv : round-robin choice of staged lines
// ============================================================================

module pgp_line_picker
  import pgp_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // staged lines of the banks
  input  logic [BANKS-1:0]                   line_done,
  input  logic [BANKS-1:0][LINE_BITS-1:0]    stage_data,
  input  logic [BANKS-1:0][CELL_BITS-1:0]    stage_cell,
  input  logic [BANKS-1:0][LANES-1:0]        stage_keep,
  output logic [BANKS-1:0]                   line_taken,

  // line output
  output logic                               line_valid,
  input  logic                               line_ready,
  output logic [LINE_BITS-1:0]               line_data,
  output logic [CELL_BITS-1:0]               line_cell,
  output logic [LANES-1:0]                   line_keep,

  output logic                               idle
);

  // The select spans the whole SRAM row, so each 64-bit group of the line
  // gets its own copy of it to keep the fanout local.
  localparam int COPIES = LINE_BITS / 64;

  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Choice
  // ==========================================================================

  // A bank raises line_done as its last word lands in staging, and cannot
  // start another line before line_taken, so the two never meet. The next
  // choice is made a cycle ahead from the next staged set, so the wide
  // output multiplexer is selected straight from registers.
  logic [BANKS-1:0] staged_q;
  logic [BANKS-1:0] staged_next;
  logic [BANKS-1:0] next_q;
  logic [BANKS-1:0] next_next;
  logic [BANKS-1:0] pick_q;
  logic [BANKS-1:0] pick_next;
  logic [COPIES-1:0][BANKS-1:0] pick_copy_q;
  logic [BANKS-1:0] take;
  logic             load;
  logic             offer;

  assign load        = !line_valid || line_ready;
  assign offer       = load && pick_q != '0;
  assign take        = {BANKS{load}} & pick_q;
  assign staged_next = (staged_q & ~take) | line_done;
  assign next_next   = offer ? {pick_q[BANKS-2:0], pick_q[BANKS-1]} : next_q;

  // first staged bank at or after the one-hot start point
  always_comb begin
    logic found;

    pick_next = '0;
    found     = 1'b0;
    for (int start = 0; start < BANKS; start++) begin
      if (next_next[start]) begin
        for (int offset = 0; offset < BANKS; offset++) begin
          if (!found && staged_next[(start + offset) % BANKS]) begin
            pick_next[(start + offset) % BANKS] = 1'b1;
            found                               = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      staged_q    <= '0;
      next_q      <= BANKS'(1);
      pick_q      <= '0;
      pick_copy_q <= '0;
      line_taken  <= '0;
      line_valid  <= 1'b0;
    end else begin
      staged_q    <= staged_next;
      next_q      <= next_next;
      pick_q      <= pick_next;
      pick_copy_q <= {COPIES{pick_next}};
      line_taken  <= take;
      if (load) begin
        line_valid <= offer;
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic                 output_clk;
  logic                 output_load;
  logic [LINE_BITS-1:0] chosen_data;
  logic [CELL_BITS-1:0] chosen_cell;
  logic [LANES-1:0]     chosen_keep;

  assign output_load = offer || !reset_n_q;

  always_comb begin
    chosen_data = '0;
    chosen_cell = '0;
    chosen_keep = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int group = 0; group < COPIES; group++) begin
        chosen_data[64*group +: 64] = chosen_data[64*group +: 64] | ({64{pick_copy_q[group][bank]}} & stage_data[bank][64*group +: 64]);
      end
      chosen_cell = chosen_cell | ({CELL_BITS{pick_q[bank]}} & stage_cell[bank]);
      chosen_keep = chosen_keep | ({LANES{pick_q[bank]}}     & stage_keep[bank]);
    end
  end

  pgp_clock_gate u_gate (
    .clk         (core_clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n_q) begin
      line_data <= '0;
      line_cell <= '0;
      line_keep <= '0;
    end else begin
      line_data <= chosen_data;
      line_cell <= chosen_cell;
      line_keep <= chosen_keep;
    end
  end

  assign idle = staged_q == '0 && !line_valid;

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
      assert ((line_done & staged_q) == '0);
    end
  end

endmodule
