// ============================================================================
// pgp_allocator.sv : fill tables, bank grants and flush reads
// ============================================================================

module pgp_allocator
  import pgp_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  rst_n,

  // lane FIFO heads
  input  logic [LANES-1:0]                      head_valid,
  input  logic [LANES-1:0][CELL_BITS-1:0]       head_cell,
  input  logic [LANES-1:0][BANKS-1:0]           head_bank_select,
  input  logic [LANES-1:0][ROWS-1:0]            head_row_select,
  input  logic [LANES-1:0][CELL_BITS-1:0]       next_cell_on_pop,
  input  logic [LANES-1:0][CELL_BITS-1:0]       next_cell_on_hold,
  output logic [LANES-1:0]                      pop,
  input  logic                                  lanes_idle,

  // bank commands
  output logic [BANKS-1:0]                      command_valid,
  output logic [BANKS-1:0]                      command_write,
  output logic [BANKS-1:0][$clog2(LANES)-1:0]   command_lane,
  output logic [BANKS-1:0][CELL_BITS-1:0]       command_address,
  output logic [BANKS-1:0]                      command_last,
  output logic [BANKS-1:0][LANES-1:0]           command_keep,

  // line picker
  input  logic [BANKS-1:0]                      line_taken,
  input  logic                                  lines_idle,

  // drain and status
  input  logic                                  ctl_drain,
  output logic                                  sts_draining,
  output logic                                  sts_empty,
  output logic [31:0]                           sts_lost
);

  localparam int CELLS      = BANKS * ROWS;
  localparam int BANK_BITS  = $clog2(BANKS);
  localparam int ROW_BITS   = $clog2(ROWS);
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int WORD_BITS  = $clog2(LINE_BITS / TUPLE_BITS);
  localparam int WAIT_LIMIT = 8;
  localparam int WAIT_BITS  = $clog2(WAIT_LIMIT + 1);

  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Fill tables
  // ==========================================================================

  // Each cell keeps the next slot to write (bit 2 selects the half) and a
  // full flag per half. The cell number indexes the tables, so bank b holds
  // cells b, b+8, b+16 and so on. writable_q repeats the test of the filling
  // half's full flag, which is set only when both halves wait for a flush.
  logic [SLOT_BITS-1:0]                      slot_q [CELLS];
  logic [1:0]                                full_q [CELLS];
  logic [CELLS-1:0]                          writable_q;
  logic [CELLS-1:0]                          has_full;
  logic [CELLS-1:0]                          holds;
  logic [BANKS-1:0][SLOT_BITS-1:0][ROWS-1:0] slot_column;
  logic [BANKS-1:0][1:0][ROWS-1:0]           full_column;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int row = 0; row < ROWS; row++) begin
        has_full[row * BANKS + bank] = full_q[row * BANKS + bank] != 2'b00;
        holds[row * BANKS + bank]    = has_full[row * BANKS + bank] || slot_q[row * BANKS + bank][SLOT_BITS-2:0] != '0;
        for (int bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin
          slot_column[bank][bit_index][row] = slot_q[row * BANKS + bank][bit_index];
        end
        for (int half = 0; half < 2; half++) begin
          full_column[bank][half][row] = full_q[row * BANKS + bank][half];
        end
      end
    end
  end

  // ==========================================================================
  // Flush state
  // ==========================================================================

  logic [BANKS-1:0]                flush_active_q;
  logic [BANKS-1:0][ROW_BITS-1:0]  flush_row_q;
  logic [BANKS-1:0][ROWS-1:0]      flush_select_q;
  logic [BANKS-1:0]                flush_half_q;
  logic [BANKS-1:0]                flush_partial_q;
  logic [BANKS-1:0][WORD_BITS-1:0] flush_word_q;
  logic [BANKS-1:0][WORD_BITS-1:0] flush_last_q;
  logic [BANKS-1:0]                line_busy_q;
  logic [BANKS-1:0][WAIT_BITS-1:0] wait_q;
  logic [BANKS-1:0]                stall_q;
  logic [BANKS-1:0][ROWS-1:0]      stall_select_q;
  logic [BANKS-1:0][ROW_BITS-1:0]  next_row_q;
  logic                            drain_quiet_q;

  logic [BANKS-1:0]                read_ready;
  logic [BANKS-1:0]                flush_priority;
  logic [BANKS-1:0]                read_go;
  logic [BANKS-1:0]                read_done;

  // ==========================================================================
  // Lane heads
  // ==========================================================================

  // Each lane keeps the writable flag of its head cell in head_writable_q,
  // so the grant loop starts from registers. The flag is formed a cycle
  // ahead, see the head flags section.
  logic [LANES-1:0]                head_writable_q;
  logic [LANES-1:0][BANK_BITS-1:0] head_bank;
  logic [LANES-1:0][ROW_BITS-1:0]  head_row;
  logic [LANES-1:0][SLOT_BITS-1:0] head_slot;
  logic [LANES-1:0][1:0]           head_full;
  logic [LANES-1:0]                head_ready;
  logic [LANES-1:0]                head_stalled;
  logic [LANES-1:0]                head_blocked;

  // The head's slot and flags, by the decoded row and then the bank
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [SLOT_BITS-1:0][BANKS-1:0] row_slot;
      logic [1:0][BANKS-1:0]           row_full;

      head_bank[lane] = head_cell[lane][BANK_BITS-1:0];
      head_row[lane]  = head_cell[lane][CELL_BITS-1:BANK_BITS];

      for (int bank = 0; bank < BANKS; bank++) begin
        for (int bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin
          row_slot[bit_index][bank] = |(head_row_select[lane] & slot_column[bank][bit_index]);
        end
        for (int half = 0; half < 2; half++) begin
          row_full[half][bank] = |(head_row_select[lane] & full_column[bank][half]);
        end
      end

      for (int bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin
        head_slot[lane][bit_index] = |(head_bank_select[lane] & row_slot[bit_index]);
      end
      for (int half = 0; half < 2; half++) begin
        head_full[lane][half] = |(head_bank_select[lane] & row_full[half]);
      end

      head_blocked[lane] = |(head_bank_select[lane] & flush_priority);
      head_ready[lane]   = head_valid[lane] && head_writable_q[lane];
      head_stalled[lane] = head_valid[lane] && !head_writable_q[lane];
    end
  end

  // the head's cell after its write
  logic [LANES-1:0][SLOT_BITS-1:0] slot_written;
  logic [LANES-1:0][1:0]           full_written;
  logic [LANES-1:0]                writable_written;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic half;
      logic closes;

      half   = head_slot[lane][SLOT_BITS-1];
      closes = head_slot[lane][SLOT_BITS-2:0] == '1;

      slot_written[lane]       = head_slot[lane] + SLOT_BITS'(1);
      full_written[lane]       = head_full[lane];
      full_written[lane][half] = head_full[lane][half] || closes;
      writable_written[lane]   = !closes || !head_full[lane][!half];
    end
  end

  // ==========================================================================
  // Bank grants
  // ==========================================================================

  // A ready head wins its bank unless a flush read holds priority there or
  // a ready head ahead of it wants the same bank. A lane that has lost two
  // cycles in a row is promoted, and promoted lanes go first, most losses
  // first, then in lane order.
  localparam int LOSS_BITS  = 3;
  localparam int PROMOTE_AT = 2;

  logic [LANES-1:0][LOSS_BITS-1:0] loss_count_q;
  logic [LANES-1:0][LOSS_BITS-1:0] rank;
  logic [LANES-1:0][LANES-1:0]     ahead;
  logic [LANES-1:0]                win;

  // The order is formed from the loss counters alone, so it settles while
  // the head cells are still being read and stays off the grant loop.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      if (loss_count_q[lane] >= LOSS_BITS'(PROMOTE_AT)) begin
        rank[lane] = loss_count_q[lane];
      end
    end

    ahead = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        ahead[lower][lane] = rank[lower] >= rank[lane];
        ahead[lane][lower] = !ahead[lower][lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      win[lane] = head_ready[lane] && !head_blocked[lane];
      for (int other = 0; other < LANES; other++) begin
        if (ahead[other][lane] && head_ready[other] && head_bank[other] == head_bank[lane]) begin
          win[lane] = 1'b0;
        end
      end
    end
  end

  // A loss is a ready head that is not granted, as CONFLICTS counts it. A
  // stalled or empty lane keeps its count.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        loss_count_q[lane] <= '0;
      end else if (|win) begin
        loss_count_q[lane] <= '0;
      end else if (head_ready[lane] && loss_count_q[lane] != '1) begin
        loss_count_q[lane] <= loss_count_q[lane] + LOSS_BITS'(1);
      end
    end
  end

  assign pop = win;

  // Any valid head claims its bank, so flush reads do not wait for the
  // fill flags. A stalled head costs its bank one read cycle, until
  // stall_q gives the flush priority.
  logic [BANKS-1:0]                 bank_claimed;
  logic [LANES-1:0][BANKS-1:0]      grant;
  logic [BANKS-1:0]                 bank_written;
  logic [BANKS-1:0][LANE_BITS-1:0]  bank_lane;
  logic [BANKS-1:0][ROW_BITS-1:0]   bank_write_row;
  logic [BANKS-1:0][SLOT_BITS-1:0]  bank_write_slot;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_claimed[bank]    = 1'b0;
      bank_written[bank]    = 1'b0;
      bank_lane[bank]       = '0;
      bank_write_row[bank]  = '0;
      bank_write_slot[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        grant[lane][bank]  = win[lane] && head_bank_select[lane][bank];
        bank_claimed[bank] = bank_claimed[bank] || (head_valid[lane] && head_bank_select[lane][bank]);
        bank_written[bank] = bank_written[bank] || grant[lane][bank];
        if (grant[lane][bank]) begin
          bank_lane[bank]       = bank_lane[bank] | LANE_BITS'(lane);
          bank_write_row[bank]  = bank_write_row[bank] | head_row[lane];
          bank_write_slot[bank] = bank_write_slot[bank] | head_slot[lane];
        end
      end
    end
  end

  // ==========================================================================
  // Flush reads
  // ==========================================================================

  // The first read of a line needs the staging register, which is free
  // once the line picker has taken the previous line.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_ready[bank]     = flush_active_q[bank]
                             && (flush_word_q[bank] != '0 || !line_busy_q[bank] || line_taken[bank]);
      flush_priority[bank] = read_ready[bank] && (wait_q[bank] == WAIT_BITS'(WAIT_LIMIT) || stall_q[bank]);
      read_go[bank]        = read_ready[bank] && (flush_priority[bank] || !bank_claimed[bank]);
      read_done[bank]      = read_go[bank] && flush_word_q[bank] == flush_last_q[bank];
    end
  end

  // next line of each bank
  logic [BANKS-1:0][ROWS-1:0]      candidate;
  logic [BANKS-1:0]                choice_valid;
  logic [BANKS-1:0][ROWS-1:0]      choice_select;
  logic [BANKS-1:0][ROW_BITS-1:0]  choice_row;
  logic [BANKS-1:0]                choice_valid_q;
  logic [BANKS-1:0][ROW_BITS-1:0]  choice_row_q;
  logic [BANKS-1:0][ROWS-1:0]      choice_select_q;

  // A cell offers its older full half first. Partial halves are offered
  // only once the lanes are empty during a drain, so no write can land in
  // a half that is being read out.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [ROWS-1:0] upper;

      for (int row = 0; row < ROWS; row++) begin
        candidate[bank][row] = has_full[row * BANKS + bank] || (drain_quiet_q && holds[row * BANKS + bank]);
      end

      upper              = candidate[bank] & ~((ROWS'(1) << next_row_q[bank]) - ROWS'(1));
      choice_valid[bank] = candidate[bank] != '0;
      if ((stall_select_q[bank] & candidate[bank]) != '0) begin
        choice_select[bank] = stall_select_q[bank];
      end else if (upper != '0) begin
        choice_select[bank] = lowest_set(upper);
      end else begin
        choice_select[bank] = lowest_set(candidate[bank]);
      end

      choice_row[bank] = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (choice_select[bank][row]) begin
          choice_row[bank] = choice_row[bank] | ROW_BITS'(row);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n_q) begin
        choice_valid_q[bank]  <= 1'b0;
        choice_row_q[bank]    <= '0;
        choice_select_q[bank] <= '0;
      end else begin
        choice_valid_q[bank]  <= choice_valid[bank];
        choice_row_q[bank]    <= choice_row[bank];
        choice_select_q[bank] <= choice_select[bank];
      end
    end
  end

  // The choice is one cycle old, so it is checked against the fill table
  // as it stands when the flush starts.
  logic [BANKS-1:0]                pick_valid;
  logic [BANKS-1:0]                pick_half;
  logic [BANKS-1:0]                pick_partial;
  logic [BANKS-1:0][WORD_BITS-1:0] pick_last;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [SLOT_BITS-1:0] slot;
      logic [1:0]           full;

      for (int bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin
        slot[bit_index] = |(choice_select_q[bank] & slot_column[bank][bit_index]);
      end
      for (int half = 0; half < 2; half++) begin
        full[half] = |(choice_select_q[bank] & full_column[bank][half]);
      end

      pick_partial[bank] = full == 2'b00;
      pick_valid[bank]   = choice_valid_q[bank]
                           && (!pick_partial[bank] || (drain_quiet_q && slot[SLOT_BITS-2:0] != '0));
      case (full)
        2'b01:   pick_half[bank] = 1'b0;
        2'b10:   pick_half[bank] = 1'b1;
        default: pick_half[bank] = slot[SLOT_BITS-1];
      endcase
      if (pick_partial[bank]) begin
        pick_last[bank] = slot[WORD_BITS-1:0] - WORD_BITS'(1);
      end else begin
        pick_last[bank] = '1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n_q) begin
        flush_active_q[bank]  <= 1'b0;
        flush_row_q[bank]     <= '0;
        flush_select_q[bank]  <= '0;
        flush_half_q[bank]    <= 1'b0;
        flush_partial_q[bank] <= 1'b0;
        flush_word_q[bank]    <= '0;
        flush_last_q[bank]    <= '0;
        next_row_q[bank]      <= '0;
      end else if (!flush_active_q[bank]) begin
        if (pick_valid[bank]) begin
          flush_active_q[bank]  <= 1'b1;
          flush_row_q[bank]     <= choice_row_q[bank];
          flush_select_q[bank]  <= choice_select_q[bank];
          flush_half_q[bank]    <= pick_half[bank];
          flush_partial_q[bank] <= pick_partial[bank];
          flush_word_q[bank]    <= '0;
          flush_last_q[bank]    <= pick_last[bank];
          next_row_q[bank]      <= choice_row_q[bank] + ROW_BITS'(1);
        end
      end else if (read_go[bank]) begin
        flush_word_q[bank] <= flush_word_q[bank] + WORD_BITS'(1);
        if (read_done[bank]) begin
          flush_active_q[bank] <= 1'b0;
        end
      end
    end
  end

  // staging ownership, waiting and stalls
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n_q) begin
        line_busy_q[bank] <= 1'b0;
        wait_q[bank]      <= '0;
        stall_q[bank]        <= 1'b0;
        stall_select_q[bank] <= '0;
      end else begin
        if (read_go[bank] && flush_word_q[bank] == '0) begin
          line_busy_q[bank] <= 1'b1;
        end else if (line_taken[bank]) begin
          line_busy_q[bank] <= 1'b0;
        end

        if (read_go[bank]) begin
          wait_q[bank] <= '0;
        end else if (read_ready[bank] && wait_q[bank] != WAIT_BITS'(WAIT_LIMIT)) begin
          wait_q[bank] <= wait_q[bank] + WAIT_BITS'(1);
        end

        stall_q[bank]        <= 1'b0;
        stall_select_q[bank] <= '0;
        for (int lane = LANES - 1; lane >= 0; lane--) begin
          if (head_stalled[lane] && head_bank[lane] == BANK_BITS'(bank)) begin
            stall_q[bank]        <= 1'b1;
            stall_select_q[bank] <= head_row_select[lane];
          end
        end
      end
    end
  end

  // ==========================================================================
  // Fill table update
  // ==========================================================================

  // A bank cycle holds either one lane write or one flush read, so each bank
  // changes at most one cell a cycle. Its new state is formed once for the
  // bank. A cell that a flush leaves empty goes back to slot 0.
  logic [BANKS-1:0][ROWS-1:0]      changed_select;
  logic [BANKS-1:0]                cleared_writable;
  logic [BANKS-1:0][SLOT_BITS-1:0] new_slot;
  logic [BANKS-1:0][1:0]           new_full;
  logic [BANKS-1:0]                new_writable;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [SLOT_BITS-1:0] slot;
      logic [1:0]           full;

      // after the last flush read
      for (int bit_index = 0; bit_index < SLOT_BITS; bit_index++) begin
        slot[bit_index] = |(flush_select_q[bank] & slot_column[bank][bit_index]);
      end
      for (int half = 0; half < 2; half++) begin
        full[half] = |(flush_select_q[bank] & full_column[bank][half]);
      end
      full[flush_half_q[bank]] = 1'b0;
      if (flush_partial_q[bank] || (full == 2'b00 && slot[SLOT_BITS-2:0] == '0)) begin
        slot = '0;
      end

      // after a lane write
      cleared_writable[bank] = !full[slot[SLOT_BITS-1]];
      new_slot[bank]         = slot;
      new_full[bank]         = full;
      new_writable[bank]     = cleared_writable[bank];
      if (bank_written[bank]) begin
        new_slot[bank]     = '0;
        new_full[bank]     = '0;
        new_writable[bank] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (grant[lane][bank]) begin
            new_slot[bank]     = new_slot[bank] | slot_written[lane];
            new_full[bank]     = new_full[bank] | full_written[lane];
            new_writable[bank] = new_writable[bank] | writable_written[lane];
          end
        end
      end

      changed_select[bank] = {ROWS{read_done[bank]}} & flush_select_q[bank];
      for (int lane = 0; lane < LANES; lane++) begin
        changed_select[bank] = changed_select[bank] | ({ROWS{grant[lane][bank]}} & head_row_select[lane]);
      end
    end
  end

  for (genvar number = 0; number < CELLS; number++) begin : g_cell
    localparam int BANK = number % BANKS;
    localparam int ROW  = number / BANKS;

    always_ff @(posedge core_clk) begin
      if (!reset_n_q) begin
        slot_q[number]     <= '0;
        full_q[number]     <= '0;
        writable_q[number] <= 1'b1;
      end else if (changed_select[BANK][ROW]) begin
        slot_q[number]     <= new_slot[BANK];
        full_q[number]     <= new_full[BANK];
        writable_q[number] <= new_writable[BANK];
      end
    end
  end

  // ==========================================================================
  // Head flags
  // ==========================================================================

  // The flag is formed for both possible next heads from the registered
  // table, and this cycle's change of the same cell is forwarded.
  logic [LANES-1:0] writable_on_pop;
  logic [LANES-1:0] writable_on_hold;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      writable_on_pop[lane]  = next_writable(next_cell_on_pop[lane]);
      writable_on_hold[lane] = next_writable(next_cell_on_hold[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n_q) begin
        head_writable_q[lane] <= 1'b1;
      end else if (pop[lane]) begin
        head_writable_q[lane] <= writable_on_pop[lane];
      end else begin
        head_writable_q[lane] <= writable_on_hold[lane];
      end
    end
  end

  // ==========================================================================
  // Bank commands
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!reset_n_q) begin
        command_valid[bank]   <= 1'b0;
        command_write[bank]   <= 1'b0;
        command_lane[bank]    <= '0;
        command_address[bank] <= '0;
        command_last[bank]    <= 1'b0;
        command_keep[bank]    <= '0;
      end else begin
        command_valid[bank] <= bank_written[bank] || read_go[bank];
        command_write[bank] <= bank_written[bank];
        command_lane[bank]  <= bank_lane[bank];
        if (bank_written[bank]) begin
          command_address[bank] <= {bank_write_row[bank], bank_write_slot[bank]};
        end else begin
          command_address[bank] <= {flush_row_q[bank], flush_half_q[bank], flush_word_q[bank]};
        end
        command_last[bank] <= flush_word_q[bank] == flush_last_q[bank];
        for (int word = 0; word < LANES; word++) begin
          command_keep[bank][word] <= flush_last_q[bank] >= WORD_BITS'(word);
        end
      end
    end
  end

  // ==========================================================================
  // Drain and status
  // ==========================================================================

  logic             draining_q;
  logic             empty_q;
  logic             buffer_empty;
  logic [LANES-1:0] lost_q;
  logic [2:0]       lost_count;

  assign buffer_empty = holds == '0 && flush_active_q == '0 && line_busy_q == '0 && lanes_idle && lines_idle;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      draining_q    <= 1'b0;
      drain_quiet_q <= 1'b0;
      empty_q       <= 1'b1;
    end else begin
      draining_q    <= ctl_drain || (draining_q && !empty_q);
      drain_quiet_q <= draining_q && lanes_idle;
      empty_q       <= buffer_empty;
    end
  end

  // CONFLICTS counts every ready head that did not win, flush priority
  // included, so a cycle in which all four lose adds four.
  always_comb begin
    lost_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lost_count = lost_count + 3'(lost_q[lane]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      lost_q   <= '0;
      sts_lost <= '0;
    end else begin
      lost_q   <= head_ready & ~win;
      sts_lost <= sts_lost + 32'(lost_count);
    end
  end

  assign sts_draining = draining_q;
  assign sts_empty    = empty_q;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // writable flag of a cell after this cycle's change
  function automatic logic next_writable(input logic [CELL_BITS-1:0] number);
    logic [BANK_BITS-1:0] bank;

    bank          = number[BANK_BITS-1:0];
    next_writable = writable_q[number];
    if (read_done[bank] && flush_row_q[bank] == number[CELL_BITS-1:BANK_BITS]) begin
      next_writable = cleared_writable[bank];
    end
    for (int writer = 0; writer < LANES; writer++) begin
      if (win[writer] && head_cell[writer] == number) begin
        next_writable = writable_written[writer];
      end
    end
  endfunction

  // lowest request alone, through a prefix OR of logarithmic depth
  function automatic logic [ROWS-1:0] lowest_set(input logic [ROWS-1:0] requests);
    logic [ROWS-1:0] below;

    below = requests << 1;
    for (int shift = 1; shift < ROWS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_set = requests & ~below;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // A random start state breaks these invariants until the reset has
  // reached the buffer. The checks are armed by rst_n, which the lane heads
  // register at the same edge, because a low reset_n_q from the start state
  // alone can leave the heads holding random cells.
  logic checks_on = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (checks_on && reset_n_q && rst_n) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [LANES-1:0] winners;

        for (int lane = 0; lane < LANES; lane++) begin
          winners[lane] = grant[lane][bank];
        end
        assert (!(bank_written[bank] && read_go[bank]));
        assert ((winners & (winners - LANES'(1))) == '0);
      end
      for (int number = 0; number < CELLS; number++) begin
        assert (writable_q[number] == !full_q[number][slot_q[number][SLOT_BITS-1]]);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!head_valid[lane] || head_writable_q[lane] == writable_q[head_cell[lane]]);
      end
      assert (!(drain_quiet_q && !lanes_idle));
    end
  end

endmodule
