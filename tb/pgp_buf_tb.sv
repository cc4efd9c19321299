// ============================================================================
// pgp_buf_tb.sv : self-checking testbench of the buffer partition
// ============================================================================

`timescale 1ns/1ps

module pgp_buf_tb;
  import pgp_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD        = 0.888;
  localparam int  ARRIVAL_DELAY = 12;
  localparam int  STALL_LIMIT   = 4000;
  localparam int  CYCLE_LIMIT   = 400000;
  localparam int  WINDOW_START  = 2000;
  localparam int  WINDOW_LENGTH = 20000;
  localparam real MIN_RATE      = 2.5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        core_clk = 1'b0;
  logic                        rst_n;
  logic [LANES-1:0]            lane_valid;
  logic [LANES*TUPLE_BITS-1:0] lane_tuple;
  logic [LANES*CELL_BITS-1:0]  lane_cell;
  logic [LANES-1:0]            lane_credit;
  logic                        line_valid;
  logic                        line_ready;
  logic [LINE_BITS-1:0]        line_data;
  logic [CELL_BITS-1:0]        line_cell;
  logic [LANES-1:0]            line_keep;
  logic                        ctl_drain;
  logic                        sts_draining;
  logic                        sts_empty;
  logic [31:0]                 sts_lost;
  logic [BUF_CHAINS-1:0]       scan_out;

  always #(PERIOD / 2) core_clk = !core_clk;

  pgp_buf u_buf (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .lane_valid   (lane_valid),
    .lane_tuple   (lane_tuple),
    .lane_cell    (lane_cell),
    .lane_credit  (lane_credit),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_cell    (line_cell),
    .line_keep    (line_keep),
    .ctl_drain    (ctl_drain),
    .sts_draining (sts_draining),
    .sts_empty    (sts_empty),
    .sts_lost     (sts_lost)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct packed {
    logic [LANES-1:0]                keep;
    logic [LANES-1:0][CELL_BITS-1:0] cells;
  } beat_t;

  // traffic knobs
  bit source_on;
  int offer_percent;
  int keep_percent;
  int ready_percent;
  int cell_mode;
  int hot_cells[4];

  beat_t directed[$];

  // source model of the top: credits and the 12-cycle path to lane_
  int                              credits[LANES];
  logic [LANES-1:0]                returned_q;
  logic [LANES-1:0]                pipe_valid [ARRIVAL_DELAY];
  logic [LANES*TUPLE_BITS-1:0]     pipe_tuple [ARRIVAL_DELAY];
  logic [LANES*CELL_BITS-1:0]      pipe_cell  [ARRIVAL_DELAY];

  // scoreboard
  logic [TUPLE_BITS-1:0] expected [int];
  int                    expected_cell [int];
  int                    expected_lane [int];
  int                    expected_order [int];
  int                    last_order [256 * LANES];
  int                    lane_order [LANES];
  int                    next_id;

  // counters
  int  cycle = 0;
  int  errors;
  int  tuples_sent;
  int  tuples_seen;
  int  tuples_dropped;
  int  lines_seen;
  int  partial_lines;
  int  idle_cycles;
  bit  drain_window;
  bit  measuring;
  int  window_tuples;

  logic                 held_valid;
  logic                 held_ready;
  logic [LINE_BITS-1:0] held_data;
  logic [CELL_BITS-1:0] held_cell;
  logic [LANES-1:0]     held_keep;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [CELL_BITS-1:0] choose_cell();
    case (cell_mode)
      1:       return CELL_BITS'(hot_cells[$urandom_range(3)]);
      2:       return {5'($urandom_range(31)), 3'd4};
      default: return CELL_BITS'($urandom_range(255));
    endcase
  endfunction

  function automatic bit credits_home();
    bit home;
    home = returned_q == '0 && lane_credit == '0;
    for (int lane = 0; lane < LANES; lane++) begin
      home = home && credits[lane] == LANE_CREDITS;
    end
    for (int stage = 0; stage < ARRIVAL_DELAY; stage++) begin
      home = home && pipe_valid[stage] == '0;
    end
    return home;
  endfunction

  function automatic void clear_scoreboard();
    expected.delete();
    expected_cell.delete();
    expected_lane.delete();
    expected_order.delete();
    for (int index = 0; index < 256 * LANES; index++) begin
      last_order[index] = -1;
    end
  endfunction

  // ==========================================================================
  // Source
  // ==========================================================================

  always @(posedge core_clk) begin
    beat_t            beat;
    bit               send;
    bit               room;
    logic [LANES-1:0] keep;

    cycle <= cycle + 1;

    if (!rst_n) begin
      returned_q <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane] = LANE_CREDITS;
      end
      for (int stage = 0; stage < ARRIVAL_DELAY; stage++) begin
        pipe_valid[stage] <= '0;
      end
    end else begin
      returned_q <= lane_credit;
      for (int lane = 0; lane < LANES; lane++) begin
        credits[lane] = credits[lane] + int'(returned_q[lane]);
        if (credits[lane] > LANE_CREDITS) begin
          fail($sformatf("lane %0d returned more credits than it holds", lane));
        end
      end

      room = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        room = room && credits[lane] > 0;
      end

      send = 1'b0;
      keep = '0;
      if (room && directed.size() != 0) begin
        beat = directed.pop_front();
        send = 1'b1;
      end else if (room && source_on && $urandom_range(99) < offer_percent) begin
        for (int lane = 0; lane < LANES; lane++) begin
          beat.keep[lane]  = $urandom_range(99) < keep_percent;
          beat.cells[lane] = choose_cell();
        end
        send = 1'b1;
      end

      for (int stage = ARRIVAL_DELAY - 1; stage > 0; stage--) begin
        pipe_valid[stage] <= pipe_valid[stage-1];
        pipe_tuple[stage] <= pipe_tuple[stage-1];
        pipe_cell[stage]  <= pipe_cell[stage-1];
      end
      pipe_valid[0] <= '0;

      if (send) begin
        logic [LANES*TUPLE_BITS-1:0] tuples;
        logic [LANES*CELL_BITS-1:0]  cells;

        for (int lane = 0; lane < LANES; lane++) begin
          logic [TUPLE_BITS-1:0] tuple;

          tuple = {32'(next_id), $urandom(), $urandom(), $urandom()};
          tuples[lane*TUPLE_BITS +: TUPLE_BITS] = tuple;
          cells[lane*CELL_BITS +: CELL_BITS]    = beat.cells[lane];
          if (beat.keep[lane]) begin
            credits[lane]--;
            expected[next_id]       = tuple;
            expected_cell[next_id]  = beat.cells[lane];
            expected_lane[next_id]  = lane;
            expected_order[next_id] = lane_order[lane];
            lane_order[lane]++;
            tuples_sent++;
            if (measuring) begin
              window_tuples++;
            end
          end
          next_id++;
        end
        pipe_valid[0] <= beat.keep;
        pipe_tuple[0] <= tuples;
        pipe_cell[0]  <= cells;
      end
    end
  end

  assign lane_valid = pipe_valid[ARRIVAL_DELAY-1];
  assign lane_tuple = pipe_tuple[ARRIVAL_DELAY-1];
  assign lane_cell  = pipe_cell[ARRIVAL_DELAY-1];

  // ==========================================================================
  // Line sink and checks
  // ==========================================================================

  always @(posedge core_clk) begin
    if (!rst_n) begin
      line_ready <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      line_ready <= $urandom_range(99) < ready_percent;

      // unchanged while offered and not taken
      if (held_valid && !held_ready) begin
        if (!line_valid || line_data !== held_data || line_cell !== held_cell || line_keep !== held_keep) begin
          fail("line changed while line_valid was high and line_ready low");
        end
      end
      held_valid <= line_valid;
      held_ready <= line_ready;
      held_data  <= line_data;
      held_cell  <= line_cell;
      held_keep  <= line_keep;

      if (line_valid && line_ready) begin
        check_line(line_data, line_cell, line_keep);
      end

      if ($isunknown({line_valid, lane_credit, sts_draining, sts_empty, sts_lost})) begin
        fail("control output unknown");
      end
      if (line_valid && $isunknown({line_cell, line_keep})) begin
        fail("line_cell or line_keep unknown");
      end
    end
  end

  function automatic void check_line(logic [LINE_BITS-1:0] data,
                                     logic [CELL_BITS-1:0] cell_number,
                                     logic [LANES-1:0]     keep);
    lines_seen++;
    if (keep != 4'b1111) begin
      partial_lines++;
      if (keep != 4'b0001 && keep != 4'b0011 && keep != 4'b0111) begin
        fail($sformatf("line keep %b is not (1 << n) - 1", keep));
      end
      if (!drain_window) begin
        fail($sformatf("partial line (keep %b) outside a drain", keep));
      end
    end
    for (int word = 0; word < LANES; word++) begin
      logic [TUPLE_BITS-1:0] tuple;
      int                    id;
      int                    order_index;

      if (keep[word]) begin
        tuple = data[word*TUPLE_BITS +: TUPLE_BITS];
        id    = int'(tuple[TUPLE_BITS-1 -: 32]);
        if (!expected.exists(id)) begin
          fail($sformatf("tuple %0d in cell %0d is unknown or repeated", id, cell_number));
        end else begin
          if (expected[id] !== tuple) begin
            fail($sformatf("tuple %0d corrupted: %h, expected %h", id, tuple, expected[id]));
          end
          if (expected_cell[id] != int'(cell_number)) begin
            fail($sformatf("tuple %0d of cell %0d left in a line of cell %0d", id, expected_cell[id], cell_number));
          end
          order_index = int'(cell_number) * LANES + expected_lane[id];
          if (expected_order[id] <= last_order[order_index]) begin
            fail($sformatf("tuple %0d of lane %0d left cell %0d out of order", id, expected_lane[id], cell_number));
          end
          last_order[order_index] = expected_order[id];
          expected.delete(id);
          expected_cell.delete(id);
          expected_lane.delete(id);
          expected_order.delete(id);
          tuples_seen++;
        end
      end
    end
  endfunction

  // watchdog
  always @(posedge core_clk) begin
    if (!rst_n || (line_valid && line_ready) || expected.num() == 0) begin
      idle_cycles <= 0;
    end else begin
      idle_cycles <= idle_cycles + 1;
      if (idle_cycles == STALL_LIMIT) begin
        $fatal(1, "cycle %0d: no line for %0d cycles with %0d tuples held", cycle, STALL_LIMIT, expected.num());
      end
    end
    if (cycle == CYCLE_LIMIT) begin
      $fatal(1, "cycle limit reached");
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic apply_reset(int length);
    rst_n <= 1'b0;
    wait_cycles(length);
    tuples_dropped = tuples_dropped + expected.num();
    clear_scoreboard();
    rst_n <= 1'b1;
    wait_cycles(4);
  endtask

  task automatic drain();
    int wait_count;

    source_on = 1'b0;
    wait_count = 0;
    while (!credits_home() || directed.size() != 0) begin
      wait_cycles(1);
      wait_count++;
      if (wait_count > STALL_LIMIT) begin
        $fatal(1, "credits did not return");
      end
    end
    if (expected.num() != 0 && sts_empty) begin
      fail("sts_empty high while tuples are held");
    end
    drain_window = 1'b1;
    ctl_drain <= 1'b1;
    wait_cycles(1);
    ctl_drain <= 1'b0;
    wait_cycles(1);
    if (!sts_draining) begin
      fail("sts_draining not high in the cycle after ctl_drain");
    end
    while (sts_draining) begin
      wait_cycles(1);
    end
    drain_window = 1'b0;
    if (expected.num() != 0) begin
      fail($sformatf("%0d tuples still held after the drain", expected.num()));
    end
    if (line_valid) begin
      fail("line_valid high after the drain");
    end
    wait_cycles(2);
    if (!sts_empty) begin
      fail("sts_empty low after the drain");
    end

    // white-box: every cell starts again at slot 0
    for (int number = 0; number < 256; number++) begin
      if (u_buf.u_allocator.slot_q[number] != '0) begin
        fail($sformatf("cell %0d left at slot %0d after the drain", number, u_buf.u_allocator.slot_q[number]));
      end
    end
  endtask

  task automatic expect_lost(beat_t beat, int count, string name);
    int start;

    start = int'(sts_lost);
    directed.push_back(beat);
    wait_cycles(ARRIVAL_DELAY + 12);
    if (int'(sts_lost) - start != count) begin
      fail($sformatf("%s: CONFLICTS rose by %0d, expected %0d", name, int'(sts_lost) - start, count));
    end
  endtask

  task automatic run_traffic(int cycles, int offer, int keep, int ready, int mode);
    offer_percent = offer;
    keep_percent  = keep;
    ready_percent = ready;
    cell_mode     = mode;
    source_on     = 1'b1;
    wait_cycles(cycles);
  endtask

  initial begin
    beat_t beat;
    real   rate;
    int    lost_before;

    rst_n          = 1'b0;
    ctl_drain      = 1'b0;
    source_on      = 1'b0;
    measuring      = 1'b0;
    errors         = 0;
    next_id        = 0;
    tuples_sent    = 0;
    tuples_seen    = 0;
    tuples_dropped = 0;
    lines_seen     = 0;
    partial_lines  = 0;
    drain_window   = 1'b0;
    window_tuples  = 0;
    hot_cells      = '{8'd3, 8'd11, 8'd200, 8'd201};
    for (int lane = 0; lane < LANES; lane++) begin
      lane_order[lane] = 0;
    end

    apply_reset(20);
    if (!sts_empty || sts_draining || line_valid) begin
      fail("status after reset is not empty and idle");
    end

    // four lanes on one bank, four cells: lanes 1 to 3 lose 1, 2 and 3 cycles
    ready_percent = 100;
    beat.keep  = 4'b1111;
    beat.cells = {8'd24, 8'd16, 8'd8, 8'd0};
    expect_lost(beat, 6, "one bank, four cells");

    // four lanes on one cell: one full line in lane order
    beat.cells = {8'd5, 8'd5, 8'd5, 8'd5};
    expect_lost(beat, 6, "one cell");

    // two banks, two lanes each
    beat.cells = {8'd2, 8'd1, 8'd10, 8'd9};
    expect_lost(beat, 2, "two banks");

    // 1 to 3 tuples left in cells, sent as partial lines
    beat.keep  = 4'b0111;
    beat.cells = {8'd0, 8'd77, 8'd77, 8'd77};
    directed.push_back(beat);
    drain();
    if (partial_lines != 9) begin
      fail($sformatf("%0d partial lines, expected 9", partial_lines));
    end

    // lane 0 alone keeps bank 0 busy, so the flush read of cell 8 waits 8
    // cycles and then takes the bank from lane 0
    lost_before = int'(sts_lost);
    beat.keep   = 4'b0001;
    beat.cells  = '0;
    for (int count = 0; count < 64; count++) begin
      beat.cells[0] = count < 4 ? 8'd8 : {5'(2 + count % 30), 3'd0};
      directed.push_back(beat);
    end
    while (directed.size() != 0) begin
      wait_cycles(1);
    end
    wait_cycles(ARRIVAL_DELAY + 20);
    if (int'(sts_lost) == lost_before) begin
      fail("lane 0 never lost bank 0 to a waiting flush read");
    end
    drain();
    if (partial_lines != 39) begin
      fail($sformatf("%0d partial lines, expected 39", partial_lines));
    end

    // random traffic under backpressure
    run_traffic(3000, 70, 75, 60, 0);
    drain();

    // hot cells, so both halves of a cell fill and heads stall
    run_traffic(3000, 90, 90, 30, 1);
    drain();

    // one bank only, long backpressure
    run_traffic(1500, 100, 100, 5, 2);
    run_traffic(1500, 100, 100, 100, 2);
    drain();

    // reset in mid-traffic, then traffic at once
    run_traffic(1000, 80, 80, 70, 0);
    source_on = 1'b0;
    apply_reset(20);
    if (!sts_empty || line_valid || lane_credit != '0) begin
      fail("tuples survived the reset");
    end
    run_traffic(1000, 80, 80, 70, 0);
    drain();

    // throughput on uniform cells, all lanes offered
    window_tuples = 0;
    run_traffic(WINDOW_START, 100, 100, 100, 0);
    measuring = 1'b1;
    wait_cycles(WINDOW_LENGTH);
    measuring = 1'b0;
    rate = real'(window_tuples) / real'(WINDOW_LENGTH);
    $display("throughput %0.3f tuples per cycle over %0d cycles", rate, WINDOW_LENGTH);
    if (rate < MIN_RATE) begin
      fail($sformatf("throughput %0.3f below %0.1f", rate, MIN_RATE));
    end
    drain();

    $display("tuples sent %0d, seen %0d, dropped by reset %0d, lines %0d, partial %0d, conflicts %0d",
             tuples_sent, tuples_seen, tuples_dropped, lines_seen, partial_lines, sts_lost);
    if (tuples_sent != tuples_seen + tuples_dropped) begin
      fail("tuples sent and tuples seen do not add up");
    end
    if (errors == 0 && tuples_seen > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
