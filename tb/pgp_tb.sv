// ============================================================================
// pgp_tb.sv : self-checking top-level testbench of pgp_top
// ============================================================================

`timescale 1ns/1ps

module pgp_tb;

  import pgp_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] ADDR_ID        = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDR_WIDTHS    = 16'h0008;
  localparam logic [15:0] ADDR_STATUS    = 16'h000C;
  localparam logic [15:0] ADDR_TUPLES    = 16'h0010;
  localparam logic [15:0] ADDR_LINES     = 16'h0014;
  localparam logic [15:0] ADDR_CONFLICTS = 16'h0018;
  localparam logic [15:0] ADDR_SPLITTER  = 16'h1000;

  localparam logic [31:0] ID_VALUE       = 32'h5047_0100 + SPLITTERS;
  localparam logic [31:0] WIDTHS_RESET   = 32'h0000_2222;

  localparam int          BIT_EMPTY       = 0;
  localparam int          BIT_DRAINING    = 1;
  localparam int          BIT_DRAIN_DONE  = 2;
  localparam int          BIT_WIDTH_ERROR = 3;

  // ==========================================================================
  // Timing and limits
  // ==========================================================================
  localparam real         CFG_OFFSET       = 1.37;
  localparam real         SLOW_CFG_PERIOD  = 10.582;
  localparam real         RESET_MIN        = 16.0;
  localparam real         POWER_UP_RESET   = 40.0;
  localparam int          READY_EDGE_FIRST = 6;
  localparam int          READY_EDGE_LAST  = 7;
  localparam real         EDGE_MARGIN      = 0.02;
  localparam real         THROUGHPUT_FLOOR = 2.5;
  localparam int          ACK_TIMEOUT      = 300;
  localparam int          DRAIN_POLLS      = 300;
  localparam int          ERRORS_SHOWN     = 40;
  localparam int          ERRORS_FATAL     = 400;
  localparam real         WATCHDOG_NS      = 250000.0;
  localparam int          FLUSH_AGE        = 8;
  localparam int          LINE_TIMEOUT     = 600;
  localparam int          STALL_SETTLE     = 40;

  // ==========================================================================
  // Key patterns
  // ==========================================================================
  localparam int          KEYS_UNIFORM   = 0;
  localparam int          KEYS_HOT       = 1;
  localparam int          KEYS_BANK      = 2;
  localparam int          KEYS_LANE_CELL = 3;
  localparam int          KEYS_PLANNED   = 4;
  localparam int          KEYS_LISTED    = 5;

  localparam int          KEEP_ALL       = 0;
  localparam int          KEEP_RANDOM    = 1;
  localparam int          KEEP_FIXED     = 2;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         tin_valid;
  logic         tin_ready;
  logic [511:0] tin_data;
  logic [3:0]   tin_keep;
  logic         lout_valid;
  logic         lout_ready;
  logic [511:0] lout_data;
  logic [7:0]   lout_cell;
  logic [3:0]   lout_keep;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pgp_top dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .tin_valid  (tin_valid),
    .tin_ready  (tin_ready),
    .tin_data   (tin_data),
    .tin_keep   (tin_keep),
    .lout_valid (lout_valid),
    .lout_ready (lout_ready),
    .lout_data  (lout_data),
    .lout_cell  (lout_cell),
    .lout_keep  (lout_keep),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string        test_name   = "workload";
  int           seed        = 1;
  real          core_period = 0.888;
  longint       core_cycle  = 0;
  int           error_count = 0;
  bit           checks_on   = 1'b0;

  logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERRORS_SHOWN)
      $display("ERROR at %0.3f ns, core cycle %0d: %s", $realtime, core_cycle, message);
    if (error_count == ERRORS_FATAL)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  real          cfg_period = 4.0;

  function automatic void read_period();
    real value;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("cfg_period=%f", value))
      cfg_period = value;
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================
  logic [23:0]  model_splitter [4][64];
  int           model_width [4];
  logic [15:0]  model_widths_register;
  bit           model_width_error;
  bit           model_drain_done;
  bit           drain_pending;
  longint       tuples_since_reset;
  longint       lines_since_reset;
  longint       lane_tuples [4];

  // value of a stored splitter after reset, in an even 63-splitter tree
  function automatic logic [23:0] default_splitter(int n);
    int level    = $clog2(n + 2) - 1;
    int position = n + 1 - (1 << level);
    return 24'((2 * position + 1) << (23 - level));
  endfunction

  function automatic void reset_model();
    for (int d = 0; d < DIMS; d++) begin
      for (int n = 0; n < 63; n++)
        model_splitter[d][n] = default_splitter(n);
      model_splitter[d][63] = '0;
      model_width[d]        = 2;
    end
    model_widths_register = WIDTHS_RESET[15:0];
    model_width_error     = 1'b0;
    model_drain_done      = 1'b0;
    drain_pending         = 1'b0;
    tuples_since_reset    = 0;
    lines_since_reset     = 0;
    lane_tuples           = '{0, 0, 0, 0};
  endfunction

  function automatic bit splitter_stored(int n);
    return n < SPLITTERS && n != 63;
  endfunction

  function automatic logic [5:0] model_index(int d, logic [23:0] key);
    int position = 0;
    for (int l = 0; l < LEVELS; l++) begin
      int n = (1 << l) - 1 + position;
      bit above = splitter_stored(n) && key >= model_splitter[d][n];
      position = 2 * position + int'(above);
    end
    return 6'(position);
  endfunction

  function automatic logic [7:0] model_cell(logic [127:0] tuple);
    logic [7:0] result = '0;
    int         shift  = 0;
    for (int d = 0; d < DIMS; d++) begin
      logic [5:0] index = model_index(d, tuple[24 * d +: 24]);
      for (int b = 0; b < model_width[d]; b++)
        result[shift + b] = index[6 - model_width[d] + b];
      shift += model_width[d];
    end
    return result;
  endfunction

  function automatic bit widths_allowed(logic [15:0] value);
    int sum = 0;
    for (int d = 0; d < DIMS; d++) begin
      if (value[4 * d +: 4] > MAX_WIDTH)
        return 1'b0;
      sum += int'(value[4 * d +: 4]);
    end
    return sum == CELL_BITS;
  endfunction

  function automatic bit is_splitter_address(logic [15:0] address);
    return address[15:10] == 6'b0001_00;
  endfunction

  // effect of an acknowledged write
  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    logic [15:0] word = {address[15:2], 2'b00};
    if (word == ADDR_CONTROL && data[0]) begin
      model_drain_done = 1'b0;
      drain_pending    = 1'b1;
    end
    else if (word == ADDR_WIDTHS) begin
      if (widths_allowed(data[15:0])) begin
        model_widths_register = data[15:0];
        for (int d = 0; d < DIMS; d++)
          model_width[d] = int'(data[4 * d +: 4]);
      end
      else
        model_width_error = 1'b1;
    end
    else if (word == ADDR_STATUS) begin
      if (data[BIT_DRAIN_DONE])
        model_drain_done = 1'b0;
      if (data[BIT_WIDTH_ERROR])
        model_width_error = 1'b0;
    end
    else if (is_splitter_address(word)) begin
      if (splitter_stored(int'(word[7:2])))
        model_splitter[word[9:8]][word[7:2]] = data[23:0];
    end
  endfunction

  // registers whose value never depends on traffic
  function automatic bit model_fixed_read(logic [15:0] address, output logic [31:0] value);
    logic [15:0] word = {address[15:2], 2'b00};
    value = '0;
    if (word == ADDR_ID)
      value = ID_VALUE;
    else if (word == ADDR_WIDTHS)
      value = {16'h0, model_widths_register};
    else if (is_splitter_address(word))
      value = splitter_stored(int'(word[7:2])) ? {8'h0, model_splitter[word[9:8]][word[7:2]]} : '0;
    else if (word == ADDR_STATUS || word == ADDR_TUPLES || word == ADDR_LINES || word == ADDR_CONFLICTS)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [15:0] splitter_address(int d, int n);
    return ADDR_SPLITTER + 16'(256 * d + 4 * n);
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  typedef struct packed {
    logic [127:0] data;
    logic [7:0]   cell_number;
    logic [1:0]   lane;
    longint       cycle;
  } held_tuple_t;

  held_tuple_t  held [int unsigned];
  int unsigned  order_queue [1024][$];
  longint       tuples_accepted = 0;
  longint       lines_taken     = 0;
  int           bank_lines [8];
  longint       cell_accept_cycle [256];
  longint       cell_line_cycle [256];
  bit           drain_window    = 1'b0;

  function automatic void clear_scoreboard();
    held.delete();
    for (int i = 0; i < 1024; i++)
      order_queue[i].delete();
  endfunction

  function automatic void add_tuple(int lane, logic [127:0] tuple);
    held_tuple_t entry;
    int unsigned row = tuple[127:96];
    entry.data        = tuple;
    entry.cell_number = model_cell(tuple);
    entry.lane        = 2'(lane);
    entry.cycle       = core_cycle;
    if (held.exists(row))
      fail($sformatf("row ID %h offered twice by the bench", row));
    held[row] = entry;
    order_queue[{entry.cell_number, entry.lane}].push_back(row);
    tuples_accepted++;
    tuples_since_reset++;
    lane_tuples[lane]++;
    cell_accept_cycle[entry.cell_number] = core_cycle;
  endfunction

  function automatic void remove_tuple(int position, logic [7:0] line_cell, logic [127:0] tuple);
    int unsigned row = tuple[127:96];
    held_tuple_t entry;
    int          index;
    int          place = -1;
    if (!held.exists(row)) begin
      fail($sformatf("line of cell %0d, position %0d: tuple %h was not held (lost, repeated or corrupted)",
                     line_cell, position, tuple));
      return;
    end
    entry = held[row];
    if (entry.data != tuple)
      fail($sformatf("line of cell %0d, position %0d: tuple %h left as %h", line_cell, position, entry.data, tuple));
    if (entry.cell_number != line_cell)
      fail($sformatf("tuple %h of cell %0d left in a line of cell %0d", tuple, entry.cell_number, line_cell));
    index = {entry.cell_number, entry.lane};
    for (int i = 0; i < order_queue[index].size(); i++)
      if (order_queue[index][i] == row) begin
        place = i;
        break;
      end
    if (place > 0)
      fail($sformatf("tuple %h of cell %0d, lane %0d left ahead of %0d older tuples of its lane",
                     tuple, entry.cell_number, entry.lane, place));
    if (place >= 0)
      order_queue[index].delete(place);
    held.delete(row);
  endfunction

  function automatic int tuples_older_than(longint cycle);
    int count = 0;
    foreach (held[row])
      if (held[row].cycle <= cycle)
        count++;
    return count;
  endfunction

  // ==========================================================================
  // Core clock with pre-edge samples
  // ==========================================================================
  logic         sample_core_rst_n;
  logic         core_rst_n_before;
  bit           core_rst_fell_at_edge = 1'b0;
  logic         sample_tin_valid;
  logic         sample_tin_ready;
  logic [3:0]   sample_tin_keep;
  logic [511:0] sample_tin_data;
  logic         sample_lout_valid;
  logic         sample_lout_ready;
  logic [511:0] sample_lout_data;
  logic [7:0]   sample_lout_cell;
  logic [3:0]   sample_lout_keep;
  realtime      core_edge_time = 0.0;

  // Samples are taken in the generator just before the rising edge, so
  // monitors see the values the design sees, and reset pins that fall
  // between edges are judged by the gated outputs they produce.
  initial begin : core_clock
    read_period();
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0 - 0.001);
      core_rst_n_before = core_rst_n;
      #0.001;
      sample_core_rst_n = core_rst_n;
      core_rst_fell_at_edge = core_rst_n_before === 1'b1 && core_rst_n === 1'b0;
      sample_tin_valid  = tin_valid;
      sample_tin_ready  = tin_ready;
      sample_tin_keep   = tin_keep;
      sample_tin_data   = tin_data;
      sample_lout_valid = lout_valid;
      sample_lout_ready = lout_ready;
      sample_lout_data  = lout_data;
      sample_lout_cell  = lout_cell;
      sample_lout_keep  = lout_keep;
      core_cycle++;
      core_edge_time = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Configuration clock with pre-edge samples
  // ==========================================================================
  logic         sample_reg_ack;
  logic [31:0]  sample_reg_rdata;
  realtime      cfg_edge_time = 0.0;
  realtime      cfg_prev_edge_time = 0.0;

  initial begin : cfg_clock
    read_period();
    cfg_clk = 1'b0;
    #(CFG_OFFSET);
    forever begin
      #(cfg_period / 2.0);
      sample_reg_ack   = reg_ack;
      sample_reg_rdata = reg_rdata;
      cfg_prev_edge_time = cfg_edge_time;
      cfg_edge_time    = $realtime;
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_bench();
  end

  // ==========================================================================
  // Monitor state
  // ==========================================================================
  int           core_reset_count  = 0;
  longint       release_cycle     = 0;
  bit           release_clear     = 1'b0;
  bit           ready_wait        = 1'b0;
  longint       last_ready_low    = 0;
  bit           credit_armed      = 1'b0;
  bit           credit_check_on   = 1'b0;
  int           credit_beats      = 0;
  bit           line_stalled      = 1'b0;
  int           stall_resets      = 0;
  logic [511:0] stalled_data;
  logic [7:0]   stalled_cell;
  logic [3:0]   stalled_keep;

  // ==========================================================================
  // Tuple source
  // ==========================================================================
  bit           traffic_on       = 1'b0;
  int           valid_percent    = 100;
  int           key_mode         = KEYS_UNIFORM;
  int           keep_mode        = KEEP_ALL;
  logic [3:0]   keep_value       = 4'hF;
  int           hot_percent      = 90;
  logic [7:0]   hot_cells [$];
  logic [7:0]   lane_cells [4];
  logic [2:0]   hot_bank         = 3'd0;
  longint       beats_left       = -1;
  longint       offer_from_cycle = 0;
  int           beat_gap         = 0;
  longint       last_offer_cycle = 0;
  bit           probe_ready      = 1'b0;
  logic [35:0]  plan [$];
  logic [95:0]  listed_keys [4][$];

  bit           beat_pending     = 1'b0;
  logic [511:0] beat_data;
  logic [3:0]   beat_keep;
  logic [29:0]  row_serial       = '0;
  longint       beats_accepted   = 0;
  longint       last_accept_cycle       = 0;
  longint       last_accept_ready_low   = 0;

  int           ready_percent    = 100;
  int           ready_burst      = 1;
  int           ready_run        = 0;
  bit           ready_level      = 1'b1;

  function automatic logic [95:0] random_keys();
    return {random_word(), random_word(), random_word()};
  endfunction

  // keys that reach a cell with reset-default splitters
  function automatic logic [95:0] keys_for_cell(logic [7:0] target);
    logic [95:0] keys  = random_keys();
    int          shift = 0;
    for (int d = 0; d < DIMS; d++) begin
      for (int b = 0; b < model_width[d]; b++)
        keys[24 * d + 18 + 6 - model_width[d] + b] = target[shift + b];
      shift += model_width[d];
    end
    return keys;
  endfunction

  // planned beat: keep in bits [35:32], cell of lane t in bits [8t+7:8t]
  function automatic void plan_beat(logic [3:0] keep, logic [7:0] cell0, logic [7:0] cell1,
                                    logic [7:0] cell2, logic [7:0] cell3);
    plan.push_back({keep, cell3, cell2, cell1, cell0});
  endfunction

  function automatic bit lists_empty();
    for (int t = 0; t < LANES; t++)
      if (listed_keys[t].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void build_beat();
    logic [35:0] planned = '0;
    logic [3:0]  listed  = '0;
    if (key_mode == KEYS_PLANNED)
      planned = plan.pop_front();
    for (int t = 0; t < LANES; t++) begin
      logic [95:0] keys;
      case (key_mode)
        KEYS_PLANNED:
          keys = keys_for_cell(planned[8 * t +: 8]);
        KEYS_LISTED: begin
          listed[t] = listed_keys[t].size() > 0;
          keys      = listed[t] ? listed_keys[t].pop_front() : random_keys();
        end
        KEYS_HOT:
          keys = (random_below(100) < hot_percent && hot_cells.size() > 0)
               ? keys_for_cell(hot_cells[random_below(hot_cells.size())]) : random_keys();
        KEYS_BANK:
          keys = keys_for_cell({5'(random_word()), hot_bank});
        KEYS_LANE_CELL:
          keys = keys_for_cell(lane_cells[t]);
        default:
          keys = random_keys();
      endcase
      beat_data[128 * t +: 128] = {2'(t), row_serial, keys};
      row_serial++;
    end
    case (keep_mode)
      KEEP_RANDOM: beat_keep = 4'(random_word());
      KEEP_FIXED:  beat_keep = keep_value;
      default:     beat_keep = 4'hF;
    endcase
    if (key_mode == KEYS_PLANNED)
      beat_keep = planned[35:32];
    if (key_mode == KEYS_LISTED)
      beat_keep = listed;
  endfunction

  function automatic bit offer_allowed();
    if (!traffic_on || beats_left == 0 || core_cycle < offer_from_cycle)
      return 1'b0;
    if (key_mode == KEYS_PLANNED && plan.size() == 0)
      return 1'b0;
    if (key_mode == KEYS_LISTED && lists_empty())
      return 1'b0;
    if (beat_gap > 0 && core_cycle - last_offer_cycle < beat_gap)
      return 1'b0;
    return random_below(100) < valid_percent;
  endfunction

  function automatic logic choose_ready();
    if (ready_run <= 0) begin
      ready_level = random_below(100) < ready_percent;
      ready_run   = 1 + random_below(ready_burst);
    end
    ready_run--;
    return ready_level;
  endfunction

  function automatic void drive_core_inputs();
    if (!beat_pending && offer_allowed()) begin
      build_beat();
      beat_pending     = 1'b1;
      last_offer_cycle = core_cycle;
    end
    tin_valid = beat_pending;
    if (beat_pending) begin
      tin_data = beat_data;
      tin_keep = beat_keep;
    end
    lout_ready = choose_ready();
  endfunction

  // tin_ready must not follow tin_valid within a cycle
  task automatic probe_tin_ready();
    logic   ready_first;
    logic   ready_second;
    int     resets = core_reset_count;
    #(core_period * 0.2);
    ready_first  = tin_ready;
    tin_valid = !tin_valid;
    #(core_period * 0.05);
    ready_second = tin_ready;
    tin_valid = !tin_valid;
    if (core_rst_n && resets == core_reset_count && ready_first !== ready_second)
      fail("tin_ready changed with tin_valid inside a cycle");
  endtask

  // ==========================================================================
  // Core edge monitor
  // ==========================================================================
  function automatic bit kept_tuples_equal(logic [3:0] keep, logic [511:0] a, logic [511:0] b);
    for (int k = 0; k < LANES; k++)
      if (keep[k] && a[128 * k +: 128] !== b[128 * k +: 128])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_core_edge();
    // A fall in the time step of the sample may not have reached the gated
    // outputs yet, so that edge is left to the monitor of the fall.
    if (!sample_core_rst_n) begin
      if (sample_tin_ready !== 1'b0 && !core_rst_fell_at_edge)
        fail("tin_ready not low during core reset");
      if (sample_lout_valid !== 1'b0 && !core_rst_fell_at_edge)
        fail("lout_valid not low during core reset");
      last_ready_low = core_cycle;
      line_stalled   = 1'b0;
      return;
    end

    // Ready after reset. The sample before edge n + 1 shows a rise at edge
    // n. A release within EDGE_MARGIN of a core edge may count either edge
    // as its first, so it gets no early bound and one more edge late.
    if (sample_tin_ready !== 1'b1)
      last_ready_low = core_cycle;
    if (ready_wait) begin
      if (sample_tin_ready === 1'b1) begin
        ready_wait = 1'b0;
        if (release_clear && core_cycle - release_cycle <= READY_EDGE_FIRST)
          fail($sformatf("tin_ready rose at core edge %0d after core_rst_n rose, before edge %0d",
                         core_cycle - release_cycle - 1, READY_EDGE_FIRST));
      end
      else if (core_cycle - release_cycle > READY_EDGE_LAST + int'(!release_clear)) begin
        fail($sformatf("tin_ready still low %0d core edges after core_rst_n rose", core_cycle - release_cycle));
        ready_wait = 1'b0;
      end
    end

    // full credits after reset
    if (credit_check_on) begin
      if (sample_tin_ready === 1'b1) begin
        if (sample_tin_valid && sample_tin_keep == 4'hF)
          credit_beats++;
        if (credit_beats >= LANE_CREDITS)
          credit_check_on = 1'b0;
      end
      else if (credit_beats > 0) begin
        fail($sformatf("tin_ready fell after %0d beats following a core reset, credits not full", credit_beats));
        credit_check_on = 1'b0;
      end
    end

    // held line
    if (line_stalled && stall_resets == core_reset_count) begin
      if (sample_lout_valid !== 1'b1)
        fail("lout_valid fell while lout_ready was low");
      else if (sample_lout_cell !== stalled_cell || sample_lout_keep !== stalled_keep ||
               !kept_tuples_equal(stalled_keep, stalled_data, sample_lout_data))
        fail("line changed while lout_valid was high and lout_ready low");
    end
    line_stalled = sample_lout_valid === 1'b1 && sample_lout_ready === 1'b0;
    stall_resets = core_reset_count;
    stalled_data = sample_lout_data;
    stalled_cell = sample_lout_cell;
    stalled_keep = sample_lout_keep;

    if (sample_lout_valid === 1'b1 && held.size() == 0)
      fail($sformatf("line of cell %0d offered while no tuple is held", sample_lout_cell));
    if (sample_tin_ready === 1'bx || sample_lout_valid === 1'bx)
      fail("tin_ready or lout_valid unknown after reset");
  endfunction

  function automatic void take_beat();
    if (!(sample_tin_valid && sample_tin_ready === 1'b1 && sample_core_rst_n))
      return;
    beat_pending          = 1'b0;
    beats_accepted++;
    last_accept_cycle     = core_cycle;
    last_accept_ready_low = last_ready_low;
    if (beats_left > 0)
      beats_left--;
    for (int t = 0; t < LANES; t++)
      if (sample_tin_keep[t])
        add_tuple(t, sample_tin_data[128 * t +: 128]);
  endfunction

  function automatic void take_line();
    logic [3:0] keep = sample_lout_keep;
    if (!(sample_lout_valid === 1'b1 && sample_lout_ready && sample_core_rst_n))
      return;
    lines_taken++;
    lines_since_reset++;
    cell_line_cycle[sample_lout_cell] = core_cycle;
    bank_lines[sample_lout_cell[2:0]]++;
    if (keep != 4'hF) begin
      if (!(keep == 4'h1 || keep == 4'h3 || keep == 4'h7))
        fail($sformatf("line of cell %0d with lout_keep %b", sample_lout_cell, keep));
      else if (!drain_window)
        fail($sformatf("partial line of cell %0d (lout_keep %b) outside a drain", sample_lout_cell, keep));
    end
    for (int k = 0; k < LANES; k++)
      if (keep[k])
        remove_tuple(k, sample_lout_cell, sample_lout_data[128 * k +: 128]);
  endfunction

  always @(posedge core_clk) begin
    if (checks_on) begin
      check_core_edge();
      take_beat();
      take_line();
    end
    #(core_period * 0.1);
    drive_core_inputs();
    if (probe_ready && checks_on)
      probe_tin_ready();
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================
  int           cfg_reset_count = 0;
  realtime      core_fall_time  = -1.0e9;

  always @(negedge core_rst_n) begin
    core_fall_time = $realtime;
    if (checks_on) begin
      core_reset_count++;
      clear_scoreboard();
      reset_model();
      #0.005;
      if (tin_ready !== 1'b0 || lout_valid !== 1'b0)
        fail("tin_ready or lout_valid not low at once when core_rst_n fell");
    end
  end

  // A core reset lowers reg_ack at the first cfg_clk edge after core_rst_n
  // falls, or at the second when the fall comes in the time step of the first,
  // and reg_ack stays low while the reset lasts.
  always @(posedge cfg_clk) begin
    if (checks_on && !core_rst_n && $realtime - core_fall_time > 0.0005) begin
      #0.005;
      if (reg_ack !== 1'b0 && !core_rst_n)
        fail("reg_ack high after the first cfg_clk edge after core_rst_n fell");
    end
  end

  always @(posedge core_rst_n) begin
    release_cycle   = core_cycle;
    release_clear   = $realtime - core_edge_time > EDGE_MARGIN &&
                      core_edge_time + core_period - $realtime > EDGE_MARGIN;
    ready_wait      = checks_on;
    credit_check_on = credit_armed;
    credit_beats    = 0;
  end

  always @(negedge cfg_rst_n) begin
    if (checks_on) begin
      cfg_reset_count++;
      reg_req = 1'b0;
      #0.005;
      if (reg_ack !== 1'b0)
        fail("reg_ack not low at once when cfg_rst_n fell");
    end
  end

  always @(posedge reg_ack) begin
    if (checks_on) begin
      if ($realtime - cfg_edge_time > 0.001)
        fail("reg_ack rose between cfg_clk edges");
      if (!cfg_rst_n || (!core_rst_n && $realtime - core_fall_time > 0.0005))
        fail("reg_ack rose during a reset");
      if (!reg_req)
        fail("reg_ack rose with no request raised");
    end
  end

  // ==========================================================================
  // Register host
  // ==========================================================================
  realtime      host_idle_time = -1.0;
  realtime      host_ack_time  = -1.0;
  longint       host_req_cycle = 0;
  bit           host_aborted   = 1'b0;

  task automatic wait_cfg_edge(int resets, output bit aborted);
    @(posedge cfg_clk or negedge cfg_rst_n);
    aborted = !cfg_rst_n || resets != cfg_reset_count;
  endtask

  // reg_ack changes only at cfg_clk edges, so the host takes at an edge the
  // value driven since the edge before. An access whose reg_ack it takes high
  // was carried out before a core reset that fell after that earlier edge (or
  // in its time step): a write is cleared by the reset, and a read reports
  // the state before it.
  realtime      host_ack_prior_edge = -1.0;

  function automatic bit acknowledged_before(realtime fall_time);
    return fall_time >= host_ack_prior_edge - 0.0005;
  endfunction

  // Four-phase transfer. With at_once the request is raised in the current
  // time step, which is how the first access after a reset is placed.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, input bit at_once = 1'b0,
                            input bit leave_ack = 1'b0);
    int resets = cfg_reset_count;
    int waited = 0;
    bit aborted;
    rdata        = '0;
    host_aborted = 1'b0;
    if (!at_once) begin
      if ($realtime != host_idle_time)
        @(posedge cfg_clk);
      #(cfg_period * 0.1);
    end
    reg_write      = write;
    reg_addr       = address;
    reg_wdata      = data;
    reg_req        = 1'b1;
    host_req_cycle = core_cycle;

    // acknowledge
    forever begin
      wait_cfg_edge(resets, aborted);
      if (aborted) begin
        reg_req        = 1'b0;
        host_aborted   = 1'b1;
        host_idle_time = -1.0;
        return;
      end
      if (sample_reg_ack === 1'b1)
        break;
      if (++waited == ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of 0x%h", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    rdata               = sample_reg_rdata;
    host_ack_time       = $realtime;
    host_ack_prior_edge = cfg_prev_edge_time;
    if (write && !acknowledged_before(core_fall_time))
      model_write(address, data);
    #(cfg_period * 0.1);
    reg_req = 1'b0;
    if (leave_ack)
      return;

    // return to idle
    waited = 0;
    forever begin
      wait_cfg_edge(resets, aborted);
      if (aborted) begin
        host_idle_time = -1.0;
        return;
      end
      if (sample_reg_ack !== 1'b1)
        break;
      if (++waited == ACK_TIMEOUT) begin
        fail($sformatf("reg_ack stayed high after request for 0x%h was lowered", address));
        return;
      end
    end
    host_idle_time = $realtime;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data, bit at_once = 1'b0);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, at_once);
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    reg_access(1'b0, address, '0, data, at_once);
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what, bit at_once = 1'b0);
    logic [31:0] data;
    reg_read_word(address, data, at_once);
    if (host_aborted)
      fail($sformatf("%s: read of 0x%h aborted", what, address));
    else if (data !== expected)
      fail($sformatf("%s: read 0x%h gave 0x%h, expected 0x%h", what, address, data, expected));
  endtask

  task automatic check_fixed(logic [15:0] address, string what, bit at_once = 1'b0);
    logic [31:0] expected;
    void'(model_fixed_read(address, expected));
    expect_read(address, expected, what, at_once);
  endtask

  function automatic void check_status(logic [31:0] value, bit idle, string what);
    if (value[31:4] != 0)
      fail($sformatf("%s: STATUS reserved bits set (0x%h)", what, value));
    if (value[BIT_WIDTH_ERROR] !== model_width_error)
      fail($sformatf("%s: STATUS.WIDTH_ERROR %b, expected %b", what, value[BIT_WIDTH_ERROR], model_width_error));
    if (drain_pending) begin
      if (value[BIT_DRAINING] && value[BIT_DRAIN_DONE])
        fail($sformatf("%s: DRAIN_DONE set while DRAINING", what));
      if (!value[BIT_DRAINING]) begin
        if (!value[BIT_DRAIN_DONE])
          fail($sformatf("%s: drain ended without DRAIN_DONE", what));
        drain_pending    = 1'b0;
        model_drain_done = 1'b1;
      end
    end
    else begin
      if (value[BIT_DRAINING])
        fail($sformatf("%s: DRAINING with no drain started", what));
      if (value[BIT_DRAIN_DONE] !== model_drain_done)
        fail($sformatf("%s: STATUS.DRAIN_DONE %b, expected %b", what, value[BIT_DRAIN_DONE], model_drain_done));
    end
    if (idle && value[BIT_EMPTY] !== (held.size() == 0))
      fail($sformatf("%s: STATUS.EMPTY %b with %0d tuples held", what, value[BIT_EMPTY], held.size()));
  endfunction

  task automatic read_status(output logic [31:0] value, input bit idle, input string what);
    reg_read_word(ADDR_STATUS, value);
    check_status(value, idle, what);
  endtask

  task automatic check_counters(string what);
    expect_read(ADDR_TUPLES, 32'(tuples_since_reset), {what, ", TUPLES"});
    expect_read(ADDR_LINES, 32'(lines_since_reset), {what, ", LINES"});
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic set_traffic(int keys, int keep, int valid, int ready, int burst);
    key_mode      = keys;
    keep_mode     = keep;
    valid_percent = valid;
    ready_percent = ready;
    ready_burst   = burst;
    ready_run     = 0;
    beats_left    = -1;
    beat_gap      = 0;
    traffic_on    = 1'b1;
  endtask

  task automatic stop_traffic();
    int waited = 0;
    traffic_on    = 1'b0;
    ready_percent = 100;
    ready_burst   = 1;
    ready_run     = 0;
    while (beat_pending && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (beat_pending)
      fail("beat not accepted after traffic stopped");
  endtask

  // planned beats back to back, until every one is taken
  task automatic send_plan();
    key_mode      = KEYS_PLANNED;
    valid_percent = 100;
    beats_left    = -1;
    beat_gap      = 0;
    traffic_on    = 1'b1;
    while (plan.size() > 0 || beat_pending)
      @(posedge core_clk);
    traffic_on = 1'b0;
  endtask

  // listed keys back to back, until every lane's list is taken
  task automatic send_listed();
    key_mode      = KEYS_LISTED;
    valid_percent = 100;
    beats_left    = -1;
    beat_gap      = 0;
    traffic_on    = 1'b1;
    while (!lists_empty() || beat_pending)
      @(posedge core_clk);
    traffic_on = 1'b0;
  endtask

  task automatic wait_line(logic [7:0] target, longint after, output longint cycle);
    int waited = 0;
    while (cell_line_cycle[target] <= after && waited < LINE_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    cycle = cell_line_cycle[target];
    if (cycle <= after)
      fail($sformatf("no line of cell %0d within %0d cycles", target, LINE_TIMEOUT));
  endtask

  // Tuples accepted up to the cycle of the drain request must leave before
  // DRAINING falls. Later ones may have arrived after a short drain ended.
  task automatic drain_and_check(string what);
    logic [31:0] status;
    longint      request_cycle;
    int          polls = 0;
    int          left;
    drain_window = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h1);
    request_cycle = host_req_cycle;
    do begin
      read_status(status, 1'b0, what);
      polls++;
    end while (status[BIT_DRAINING] && polls < DRAIN_POLLS);
    if (status[BIT_DRAINING])
      fail($sformatf("%s: drain did not end", what));
    left = tuples_older_than(request_cycle);
    if (left > 0)
      fail($sformatf("%s: %0d tuples accepted before the drain still held after it ended", what, left));
    drain_window = 1'b0;
  endtask

  task automatic final_check();
    logic [31:0] status;
    logic [31:0] conflicts;
    stop_traffic();
    wait_core(40);
    drain_and_check("final drain");
    wait_core(20);
    if (held.size() != 0)
      fail($sformatf("%0d tuples never left", held.size()));
    read_status(status, 1'b1, "final status");
    if (!status[BIT_EMPTY])
      fail("STATUS.EMPTY low after the final drain");
    check_counters("final");
    reg_read_word(ADDR_CONFLICTS, conflicts);
    $display("test %s: %0d tuples and %0d lines checked, %0d conflicts, %0d core cycles",
             test_name, tuples_accepted, lines_taken, conflicts, core_cycle);
  endtask

  task automatic measure_throughput(int cycles, output real rate);
    longint first = tuples_accepted;
    wait_core(cycles);
    rate = real'(tuples_accepted - first) / real'(cycles);
  endtask

  task automatic power_up(real length);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #1.0;
    checks_on = 1'b1;
    #(length - 1.0);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
  endtask

  task automatic core_reset_pulse(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic program_widths(logic [15:0] value);
    reg_write_word(ADDR_WIDTHS, {16'h0, value});
    if (model_widths_register != value)
      fail($sformatf("bench tried to set refused widths 0x%h", value));
    check_fixed(ADDR_WIDTHS, "widths read back");
  endtask

  function automatic logic [15:0] random_widths();
    int          field [4];
    int          left = CELL_BITS;
    logic [15:0] value;
    do begin
      left = CELL_BITS;
      for (int d = 0; d < DIMS; d++) begin
        field[d] = (d == DIMS - 1) ? left : random_below((left < MAX_WIDTH ? left : MAX_WIDTH) + 1);
        left    -= field[d];
      end
      value = {4'(field[3]), 4'(field[2]), 4'(field[1]), 4'(field[0])};
    end while (!widths_allowed(value));
    return value;
  endfunction

  // ==========================================================================
  // Keys at the splitters
  // ==========================================================================
  logic [23:0]  boundary_keys [4][$];

  // A key equal to a splitter must go right and the key below it left.
  // Every stored splitter gets both, and a few keys above it that differ
  // from it in one low bit.
  function automatic void list_boundary_keys(int d);
    int offsets [6] = '{-1, 0, 1, 4, 1024, 8192};
    boundary_keys[d].delete();
    for (int n = 0; n < 63; n++)
      if (splitter_stored(n))
        foreach (offsets[i])
          boundary_keys[d].push_back(model_splitter[d][n] + 24'(offsets[i]));
  endfunction

  // Each dimension in turn gets the widest field, so that every index bit
  // reaches the cell. Every lane takes every key of that dimension in its
  // own random order, which spreads the lanes over the banks, and the other
  // coordinates come from their own dimensions' lists.
  task automatic splitter_sweep(string what);
    int order [$];
    for (int d = 0; d < DIMS; d++)
      list_boundary_keys(d);
    for (int d = 0; d < DIMS; d++) begin
      program_widths(16'(MAX_WIDTH << (4 * d)) | 16'((CELL_BITS - MAX_WIDTH) << (4 * ((d + 1) % DIMS))));
      for (int t = 0; t < LANES; t++) begin
        order.delete();
        for (int k = 0; k < boundary_keys[d].size(); k++)
          order.insert(random_below(k + 1), k);
        foreach (order[k]) begin
          logic [95:0] keys;
          for (int e = 0; e < DIMS; e++)
            keys[24 * e +: 24] = boundary_keys[e][(order[k] + 31 * e) % boundary_keys[e].size()];
          listed_keys[t].push_back(keys);
        end
      end
      send_listed();
      wait_core(30);
      drain_and_check($sformatf("%s, dimension %0d widest", what, d));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    real rate;
    int  lowest;
    int  highest;
    set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, 100, 1);
    wait_core(400);
    for (int b = 0; b < BANKS; b++)
      bank_lines[b] = 0;
    measure_throughput(2000, rate);
    $display("FIGURE tuples_per_cycle %0.2f", rate);
    if (rate < THROUGHPUT_FLOOR)
      fail($sformatf("sustained rate %0.3f tuples a cycle is below %0.1f", rate, THROUGHPUT_FLOOR));

    // spread over banks
    lowest  = bank_lines[0];
    highest = bank_lines[0];
    for (int b = 1; b < BANKS; b++) begin
      lowest  = bank_lines[b] < lowest  ? bank_lines[b] : lowest;
      highest = bank_lines[b] > highest ? bank_lines[b] : highest;
    end
    $display("lines a bank in the window: %0d to %0d", lowest, highest);
    if (lowest * 4 < highest * 3)
      fail($sformatf("uneven spread over banks, %0d to %0d lines", lowest, highest));
    final_check();
  endtask

  // ==========================================================================
  // Flush read ageing
  // ==========================================================================

  // Four lane 0 tuples fill one half of a cell, first with the bank idle and
  // then ahead of a full credit's worth of beats from every lane to other
  // cells of the bank. That backlog claims the bank for the whole flush, so
  // each of the four reads loses FLUSH_AGE cycles before it takes the bank.
  task automatic flush_ageing(int bank);
    logic [7:0] target = 8'(bank + BANKS * ((5 * bank + 3) % ROWS));
    logic [7:0] others [$];
    logic [7:0] beat_cells [4];
    int         next = 0;
    longint     line;
    longint     alone;
    longint     claimed;
    for (int row = 0; row < ROWS; row++)
      if (8'(bank + BANKS * row) != target)
        others.push_back(8'(bank + BANKS * row));

    // bank idle
    for (int beat = 0; beat < 4; beat++)
      plan_beat(4'h1, target, target, target, target);
    send_plan();
    wait_line(target, cell_accept_cycle[target], line);
    alone = line - cell_accept_cycle[target];

    // At most two tuples reach each other cell, so no other line forms.
    for (int beat = 0; beat < LANE_CREDITS; beat++) begin
      for (int t = 0; t < LANES; t++) begin
        beat_cells[t] = others[next % others.size()];
        next++;
      end
      if (beat < 4)
        beat_cells[0] = target;
      plan_beat(4'hF, beat_cells[0], beat_cells[1], beat_cells[2], beat_cells[3]);
    end
    send_plan();
    wait_line(target, cell_accept_cycle[target], line);
    claimed = line - cell_accept_cycle[target];
    $display("flush ageing in bank %0d: line %0d cycles after its last tuple with the bank idle, %0d behind the backlog",
             bank, alone, claimed);
    if (claimed - alone != 4 * FLUSH_AGE)
      fail($sformatf("bank %0d: line of cell %0d left %0d cycles after its last tuple behind a backlog, %0d with the bank idle; expected %0d more",
                     bank, target, claimed, alone, 4 * FLUSH_AGE));
    drain_and_check($sformatf("drain after flush ageing in bank %0d", bank));
  endtask

  // ==========================================================================
  // Test: skewed keys
  // ==========================================================================
  task automatic test_skewed();
    logic [31:0] count_first;
    logic [31:0] count_second;

    for (int bank = 0; bank < BANKS; bank++)
      flush_ageing(bank);

    // one lane alone never waits for a bank
    reg_read_word(ADDR_CONFLICTS, count_first);
    set_traffic(KEYS_UNIFORM, KEEP_FIXED, 30, 100, 1);
    keep_value = 4'h1;
    beats_left = 150;
    wait (beats_left == 0);
    stop_traffic();
    wait_core(60);
    reg_read_word(ADDR_CONFLICTS, count_second);
    if (count_second != count_first)
      fail($sformatf("CONFLICTS rose by %0d with lane 0 alone", count_second - count_first));

    // four lanes to one bank, spaced beats
    count_first = count_second;
    set_traffic(KEYS_BANK, KEEP_ALL, 100, 100, 1);
    hot_bank   = 3'd5;
    beat_gap   = 16;
    beats_left = 20;
    wait (beats_left == 0);
    stop_traffic();
    wait_core(60);
    reg_read_word(ADDR_CONFLICTS, count_second);
    if (count_second - count_first != 6 * 20)
      fail($sformatf("CONFLICTS rose by %0d for 20 beats of four lanes to one bank, expected 120", count_second - count_first));

    // two hot cells
    hot_cells = '{8'd17, 8'd200};
    set_traffic(KEYS_HOT, KEEP_ALL, 100, 100, 1);
    hot_percent = 90;
    wait_core(600);

    // one cell from every lane, with the output stalling
    hot_cells = '{8'd66};
    hot_percent = 100;
    wait_core(250);
    ready_percent = 30;
    ready_burst   = 24;
    wait_core(400);

    // one bank from every lane, continuous
    set_traffic(KEYS_BANK, KEEP_ALL, 100, 70, 4);
    hot_bank = 3'd2;
    wait_core(400);

    // lanes paired on banks, and consecutive beats to the same cells
    lane_cells = '{8'd8, 8'd9, 8'd16, 8'd25};
    set_traffic(KEYS_LANE_CELL, KEEP_RANDOM, 100, 100, 1);
    wait_core(300);
    final_check();
  endtask

  // ==========================================================================
  // Lane FIFOs at depth
  // ==========================================================================

  // With lout_ready low, twelve lines of banks 4 to 7 hold the output, so the
  // first line of each lane's own cell in banks 0 to 3 stays in its bank.
  // The cell then fills both halves and the lane head waits on it while the
  // FIFO fills behind it. Each round first sets the lane counts so that
  // over LANE_CREDITS rounds the waiting head takes every FIFO position.
  task automatic fill_lanes(int round);
    int          rows [3] = '{31, 0, 9};
    int          extra [4];
    int          most = 0;
    longint      first;
    longint      counted [4];
    logic [3:0]  keep;
    logic [7:0]  cells [4];
    ready_percent = 0;
    ready_burst   = 1;
    ready_run     = 0;

    // output held by other banks
    for (int beat = 0; beat < 12; beat++) begin
      for (int t = 0; t < LANES; t++)
        cells[t] = 8'(4 + t + BANKS * rows[beat / 4]);
      plan_beat(4'hF, cells[0], cells[1], cells[2], cells[3]);
    end

    // lane counts
    for (int t = 0; t < LANES; t++) begin
      extra[t] = int'(((longint'(round) - lane_tuples[t] - 12) % LANE_CREDITS + LANE_CREDITS) % LANE_CREDITS);
      most     = extra[t] > most ? extra[t] : most;
    end
    for (int beat = 0; beat < most; beat++) begin
      for (int t = 0; t < LANES; t++) begin
        keep[t]  = beat < extra[t];
        cells[t] = 8'(4 + t + BANKS * (12 + beat));
      end
      plan_beat(keep, cells[0], cells[1], cells[2], cells[3]);
    end
    send_plan();
    wait_core(30);

    // lanes stalled on their own cells
    counted = lane_tuples;
    for (int beat = 0; beat < 3 * LANE_CREDITS; beat++)
      plan_beat(4'hF, 8'(BANKS * 7), 8'(1 + BANKS * 7), 8'(2 + BANKS * 7), 8'(3 + BANKS * 7));
    first         = beats_accepted;
    key_mode      = KEYS_PLANNED;
    valid_percent = 100;
    beats_left    = -1;
    traffic_on    = 1'b1;
    while (beats_accepted == first)
      @(posedge core_clk);
    while (core_cycle - last_accept_cycle < STALL_SETTLE)
      @(posedge core_clk);
    if (plan.size() == 0)
      fail($sformatf("lane depth round %0d: every planned beat was taken, no lane stalled", round));
    if (round == 0)
      $display("lane depth: %0d, %0d, %0d and %0d tuples taken before the lanes stalled",
               lane_tuples[0] - counted[0], lane_tuples[1] - counted[1],
               lane_tuples[2] - counted[2], lane_tuples[3] - counted[3]);

    // release
    traffic_on = 1'b0;
    plan.delete();
    stop_traffic();
    drain_and_check($sformatf("drain after lane depth round %0d", round));
  endtask

  // ==========================================================================
  // Cells with both halves full
  // ==========================================================================

  // Every cell takes sixteen tuples with lout_ready low, four cells of four
  // banks in each of 64 rounds. Twelve lines of the other four banks hold
  // the output first, so each cell keeps its first line in its bank, fills
  // both halves again, and its thirteenth tuple waits at the lane head.
  task automatic full_cells();
    logic [7:0] cells [4];
    int         waited;
    for (int round = 0; round < BANKS * ROWS / LANES; round++) begin
      int other = (LANES * round + LANES) % BANKS;
      ready_percent = 0;
      ready_burst   = 1;
      ready_run     = 0;

      // output held by the other banks
      for (int beat = 0; beat < 12; beat++) begin
        for (int t = 0; t < LANES; t++)
          cells[t] = 8'(other + t + BANKS * ((round + 8 * (beat / 4) + 3) % ROWS));
        plan_beat(4'hF, cells[0], cells[1], cells[2], cells[3]);
      end
      send_plan();
      wait_core(20);

      // four lines for each cell
      for (int t = 0; t < LANES; t++)
        cells[t] = 8'(LANES * round + t);
      for (int beat = 0; beat < 16; beat++)
        plan_beat(4'hF, cells[0], cells[1], cells[2], cells[3]);
      send_plan();
      wait_core(STALL_SETTLE);

      // release
      ready_percent = 100;
      waited        = 0;
      while (held.size() > 0 && waited < LINE_TIMEOUT) begin
        @(posedge core_clk);
        waited++;
      end
      if (held.size() > 0)
        fail($sformatf("full cells %0d to %0d: %0d tuples still held %0d cycles after lout_ready rose",
                       cells[0], cells[3], held.size(), LINE_TIMEOUT));
    end
  endtask

  // ==========================================================================
  // Test: output stalls
  // ==========================================================================
  task automatic test_stalls();
    for (int round = 0; round < LANE_CREDITS; round++)
      fill_lanes(round);
    full_cells();
    probe_ready = 1'b1;
    set_traffic(KEYS_UNIFORM, KEEP_RANDOM, 70, 50, 1);
    wait_core(1200);
    ready_burst = 12;
    wait_core(1200);
    hot_cells = '{8'd3, 8'd11, 8'd19, 8'd250};
    set_traffic(KEYS_HOT, KEEP_ALL, 100, 85, 3);
    hot_percent = 60;
    wait_core(800);
    final_check();
  endtask

  // ==========================================================================
  // Test: registers
  // ==========================================================================
  task automatic test_registers();
    logic [31:0] status;
    logic [15:0] refused [$];
    logic [15:0] unlisted [$];
    logic [15:0] layouts [$];

    // reset values
    check_fixed(ADDR_ID, "ID");
    for (int a = 1; a < 4; a++)
      check_fixed(16'(a), "ID with low address bits");
    reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
    check_fixed(ADDR_ID, "ID after write");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL");
    check_fixed(ADDR_WIDTHS, "WIDTHS reset");
    read_status(status, 1'b1, "STATUS reset");
    expect_read(ADDR_STATUS, 32'h1, "STATUS reset value");
    expect_read(ADDR_TUPLES, 32'h0, "TUPLES reset");
    expect_read(ADDR_LINES, 32'h0, "LINES reset");
    expect_read(ADDR_CONFLICTS, 32'h0, "CONFLICTS reset");
    reg_write_word(ADDR_TUPLES, 32'h1234_5678);
    reg_write_word(ADDR_CONFLICTS, 32'hFFFF_FFFF);
    expect_read(ADDR_TUPLES, 32'h0, "TUPLES after write");
    expect_read(ADDR_CONFLICTS, 32'h0, "CONFLICTS after write");

    // widths accepted
    reg_write_word(ADDR_WIDTHS, 32'hFFFF_0152);
    check_fixed(ADDR_WIDTHS, "WIDTHS upper write bits");
    reg_write_word(16'h000B, 32'h0000_0026);
    check_fixed(ADDR_WIDTHS, "WIDTHS through low address bits");
    read_status(status, 1'b1, "no width error");

    // widths refused
    refused = '{16'h2223, 16'h2221, 16'h0071, 16'h0008, 16'h6666, 16'h0000, 16'hF009, 16'h0800, 16'h1070};
    foreach (refused[i]) begin
      reg_write_word(ADDR_WIDTHS, {16'hABCD, refused[i]});
      check_fixed(ADDR_WIDTHS, $sformatf("WIDTHS after refused 0x%h", refused[i]));
      read_status(status, 1'b1, $sformatf("WIDTH_ERROR after 0x%h", refused[i]));
      reg_write_word(ADDR_STATUS, 32'h0000_0000);
      read_status(status, 1'b1, "WIDTH_ERROR after writing 0");
      reg_write_word(ADDR_STATUS, 32'h0000_0008);
      read_status(status, 1'b1, "WIDTH_ERROR cleared");
    end
    reg_write_word(ADDR_WIDTHS, 32'h0000_2223);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFF7);
    read_status(status, 1'b1, "WIDTH_ERROR kept by other bits");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    read_status(status, 1'b1, "STATUS after writing ones");

    // drain done
    drain_and_check("empty drain");
    read_status(status, 1'b1, "DRAIN_DONE set");
    reg_write_word(ADDR_STATUS, 32'h0000_0008);
    read_status(status, 1'b1, "DRAIN_DONE kept");
    reg_write_word(ADDR_STATUS, 32'h0000_0004);
    read_status(status, 1'b1, "DRAIN_DONE cleared");
    reg_write_word(ADDR_CONTROL, 32'h0000_0000);
    read_status(status, 1'b1, "CONTROL written 0");

    // unlisted addresses
    unlisted = '{16'h001C, 16'h0020, 16'h0100, 16'h0FFC, 16'h1400, 16'h17FC, 16'h2000,
                 16'h5000, 16'h8000, 16'h8008, 16'h9000, 16'hF00C};
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'h0000_1111 + 32'(i));
      expect_read(unlisted[i], 32'h0, $sformatf("unlisted 0x%h", unlisted[i]));
    end
    check_fixed(ADDR_WIDTHS, "WIDTHS after unlisted writes");
    check_fixed(ADDR_SPLITTER, "splitter after unlisted writes");
    read_status(status, 1'b1, "STATUS after unlisted writes");

    // keys at the reset-default splitters
    for (int d = 0; d < DIMS; d++)
      check_fixed(splitter_address(d, 3 * d), $sformatf("splitter %0d reset value", d));
    splitter_sweep("reset-default splitters");

    // Every splitter gets its own value, with the dimension and index in the
    // low bits, and is read back only after all writes, so a write that
    // lands in the wrong entry shows. The top six bits are one less than
    // those of the reset value and bits 17 to 8 are set, which keeps the
    // tree sorted and differs from the reset value in bits 18 to 8.
    for (int d = 0; d < DIMS; d++)
      for (int n = 0; n < 64; n++) begin
        logic [31:0] value       = random_word();
        logic [23:0] reset_value = default_splitter(n);
        reg_write_word(splitter_address(d, n), {value[31:24], reset_value[23:18] - 6'd1, 10'h3FF,
                                                2'(d), 6'(n)});
      end
    for (int d = 0; d < DIMS; d++)
      for (int n = 0; n < 64; n++)
        check_fixed(splitter_address(d, n), $sformatf("splitter %0d, %0d", d, n));
    splitter_sweep("sorted splitters");

    // traffic with programmed splitters and narrow fields
    program_widths(16'h0602);
    set_traffic(KEYS_UNIFORM, KEEP_RANDOM, 90, 100, 1);
    wait_core(500);
    stop_traffic();
    wait_core(30);
    drain_and_check("drain after widths 0602");
    check_counters("counters after traffic");

    // fields whose offsets have bit 1 clear, and wide upper fields
    layouts = '{16'h3401, 16'h3014, 16'h6200, 16'h4400};
    foreach (layouts[i]) begin
      program_widths(layouts[i]);
      set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, 100, 1);
      wait_core(200);
      stop_traffic();
      wait_core(30);
      drain_and_check($sformatf("drain after widths %h", layouts[i]));
    end

    // unsorted top of the tree
    program_widths(16'h1115);
    for (int d = 0; d < DIMS; d++)
      for (int n = 0; n < 8; n++)
        reg_write_word(splitter_address(d, n), 32'(random_word() & 32'h00FF_FFFF));
    set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, 80, 2);
    wait_core(500);
    final_check();
  endtask

  // ==========================================================================
  // Test: drain
  // ==========================================================================
  int           races_before = 0;
  int           races_after  = 0;

  task automatic drain_race(int offset);
    longint     base;
    longint     request;
    longint     accept;
    bit         must_leave;
    int         held_after;
    logic [31:0] status;
    @(posedge cfg_clk);
    base             = core_cycle;
    offer_from_cycle = base + offset;
    beats_left       = 1;
    traffic_on       = 1'b1;
    drain_window     = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h1);
    request = host_req_cycle;
    do
      read_status(status, 1'b0, $sformatf("drain race %0d", offset));
    while (status[BIT_DRAINING]);
    wait (beats_left == 0);
    traffic_on = 1'b0;
    accept     = last_accept_cycle;

    // accepted before the drain unless tin_ready fell in between
    must_leave = accept <= request || last_accept_ready_low <= request;
    held_after = held.size();
    if (must_leave)
      races_before++;
    else
      races_after++;
    if (must_leave && held_after > 0)
      fail($sformatf("drain race %0d: beat accepted at cycle %0d before the drain (request at %0d) left %0d tuples behind",
                     offset, accept, request, held_after));
    wait_core(30);
    if (held.size() > 0)
      drain_and_check($sformatf("cleanup of drain race %0d", offset));
    drain_window = 1'b0;
    if (held.size() > 0)
      fail($sformatf("drain race %0d: tuples still held after a second drain", offset));
  endtask

  task automatic test_drain();
    logic [31:0] status;
    longint      request;

    // drains during traffic with partial lines
    set_traffic(KEYS_UNIFORM, KEEP_RANDOM, 80, 90, 2);
    for (int round = 0; round < 3; round++) begin
      wait_core(300 + random_below(200));
      drain_and_check($sformatf("drain %0d during traffic", round));
    end
    stop_traffic();
    wait_core(30);
    drain_and_check("drain before the held output");

    // drain held open by a stalled output
    hot_cells = '{8'd40, 8'd41, 8'd42, 8'd43, 8'd44};
    set_traffic(KEYS_HOT, KEEP_RANDOM, 100, 0, 1);
    hot_percent = 100;
    beats_left  = 10;
    wait (beats_left == 0);
    traffic_on = 1'b0;
    wait_core(40);
    drain_window = 1'b1;
    reg_write_word(ADDR_CONTROL, 32'h1);
    request = host_req_cycle;
    read_status(status, 1'b0, "stalled drain");
    if (!status[BIT_DRAINING])
      fail("DRAINING low while lines wait at a stalled output");
    if (status[BIT_DRAIN_DONE])
      fail("DRAIN_DONE not cleared by a new drain");
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_write_word(ADDR_STATUS, 32'h4);
    read_status(status, 1'b0, "second drain write");
    traffic_on = 1'b1;
    beats_left = 4;
    wait_core(30);
    if (tin_ready !== 1'b0)
      fail("tin_ready high during a drain");
    if (beats_left != 4)
      fail("beat accepted during a drain");
    ready_percent = 100;
    do
      read_status(status, 1'b0, "stalled drain release");
    while (status[BIT_DRAINING]);
    if (tuples_older_than(request) > 0)
      fail("tuples left behind by the stalled drain");
    wait (beats_left == 0);
    traffic_on = 1'b0;
    wait_core(30);
    drain_and_check("drain of beats held during the drain");
    reg_write_word(ADDR_STATUS, 32'h4);
    read_status(status, 1'b1, "DRAIN_DONE cleared after drain");

    // beat racing the drain request, buffers otherwise empty
    set_traffic(KEYS_UNIFORM, KEEP_RANDOM, 100, 100, 1);
    traffic_on = 1'b0;
    keep_mode  = KEEP_FIXED;
    for (int offset = 0; offset < 26; offset++) begin
      keep_value = 4'(1 + offset % 15);
      drain_race(offset);
    end
    $display("drain races: %0d beats taken before the drain, %0d after it", races_before, races_after);
    offer_from_cycle = 0;
    final_check();
  endtask

  // ==========================================================================
  // Test: core reset in mid-traffic
  // ==========================================================================
  task automatic test_core_reset();
    real         rate;
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] status;
    realtime     fall_time;
    for (int round = 0; round < 3; round++) begin
      program_widths(round == 1 ? 16'h0233 : 16'h1133);
      reg_write_word(splitter_address(round, 0), 32'h0040_0000);
      reg_write_word(ADDR_WIDTHS, 32'h0000_7001);
      set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, round == 2 ? 40 : 90, 3);
      wait_core(250 + 37 * round);
      case (round)

        // read in flight
        0: begin
          credit_armed = 1'b1;
          expected     = {16'h0, model_widths_register};
          fall_time    = 0.0;
          fork
            reg_read_word(ADDR_WIDTHS, data);
            begin
              #(3.0);
              fall_time = $realtime;
              core_reset_pulse(RESET_MIN + 4.0);
            end
          join
          if (!acknowledged_before(fall_time))
            expected = WIDTHS_RESET;
          if (data !== expected)
            fail($sformatf("read in flight at a core reset gave 0x%h, expected 0x%h", data, expected));
        end

        // access in the first cycle after the reset
        1: begin
          credit_armed = 1'b1;
          #(0.41);
          core_reset_pulse(RESET_MIN + 4.3);
          expect_read(ADDR_WIDTHS, WIDTHS_RESET, "WIDTHS at once after core reset", 1'b1);
        end

        // Traffic stops first because a write that lands during traffic
        // leaves the widths of the tuples in flight undefined.
        default: begin
          stop_traffic();
          ready_percent = 40;
          fork
            begin
              #(0.77);
              core_reset_pulse(RESET_MIN + 4.6);
            end
            begin
              #(6.0);
              reg_write_word(ADDR_WIDTHS, 32'h0000_0404, 1'b1);
            end
          join
          check_fixed(ADDR_WIDTHS, "write raised during a core reset");
          traffic_on = 1'b1;
        end
      endcase
      credit_armed = 1'b0;

      // registers back to reset values
      check_fixed(splitter_address(round, 0), "splitter after core reset");
      read_status(status, 1'b0, "STATUS after core reset");
      ready_percent = 100;
      wait_core(40);
      measure_throughput(800, rate);
      $display("rate after core reset %0d: %0.2f tuples a cycle", round, rate);
      if (rate < THROUGHPUT_FLOOR)
        fail($sformatf("rate %0.3f after a core reset", rate));
      stop_traffic();
      wait_core(40);
      drain_and_check($sformatf("drain after core reset %0d", round));
      check_counters("counters after core reset");
    end
    final_check();
  endtask

  // ==========================================================================
  // Test: register port reset in mid-access
  // ==========================================================================
  task automatic port_reset_trial(int trial);
    logic [31:0] data;
    logic [31:0] status;
    int          kind  = trial % 3;
    real         delay = 0.63 + 1.61 * trial;
    bit          acked;
    fork
      begin
        case (kind)
          0: reg_write_word(ADDR_WIDTHS, 32'h0000_3333);
          1: reg_read_word(ADDR_ID, data);
          default: reg_write_word(ADDR_STATUS, 32'h8);
        endcase
      end
      begin
        @(posedge cfg_clk);
        #(delay);
        cfg_rst_n = 1'b0;
        #(RESET_MIN - 0.6);
        @(posedge cfg_clk);
        #(cfg_period * 0.1);
        cfg_rst_n = 1'b1;
      end
    join
    acked = !host_aborted;

    // access raised in the first cycle after the reset
    check_fixed(ADDR_WIDTHS, $sformatf("port reset %0d, WIDTHS at once", trial), 1'b1);
    reg_read_word(ADDR_STATUS, status);
    if (kind == 0 && !acked)
      model_width_error = status[BIT_WIDTH_ERROR];
    check_status(status, 1'b0, $sformatf("port reset %0d, STATUS", trial));
    if (kind == 1 && acked && data !== ID_VALUE)
      fail($sformatf("port reset %0d: ID read gave 0x%h", trial, data));
    reg_write_word(ADDR_STATUS, 32'h8);
  endtask

  task automatic test_port_reset();
    logic [31:0] status;
    program_widths(16'h0323);
    set_traffic(KEYS_UNIFORM, KEEP_RANDOM, 85, 80, 2);
    wait_core(100);
    for (int trial = 0; trial < 24; trial++)
      port_reset_trial(trial);
    stop_traffic();
    wait_core(30);
    read_status(status, 1'b0, "after port resets");
    check_fixed(ADDR_WIDTHS, "WIDTHS kept through port resets");
    final_check();
  endtask

  // ==========================================================================
  // Test: resets at minimum length
  // ==========================================================================
  task automatic check_reset_values(string what);
    int entries [$];
    check_fixed(ADDR_WIDTHS, {what, ", WIDTHS"});
    entries = '{0, 1, 2, 6, 30, 45, 62, 63};
    for (int d = 0; d < DIMS; d++)
      foreach (entries[i])
        check_fixed(splitter_address(d, entries[i]), $sformatf("%s, splitter %0d, %0d", what, d, entries[i]));
  endtask

  task automatic test_min_resets();
    real         rate;
    logic [31:0] status;

    // power-up reset at minimum length, from the start state given
    expect_read(ADDR_ID, ID_VALUE, "ID at once after power-up", 1'b1);
    credit_armed = 1'b0;
    check_reset_values("after power-up");
    measure_throughput(600, rate);
    if (rate < THROUGHPUT_FLOOR)
      fail($sformatf("rate %0.3f after a minimum power-up reset", rate));
    stop_traffic();
    wait_core(30);
    drain_and_check("after power-up");
    check_counters("after power-up");

    // core reset alone
    program_widths(16'h1133);
    reg_write_word(splitter_address(1, 5), 32'h0012_3456);
    set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, 100, 1);
    wait_core(200);
    credit_armed = 1'b1;
    #(0.29);
    core_reset_pulse(RESET_MIN);
    expect_read(ADDR_WIDTHS, WIDTHS_RESET, "WIDTHS at once after minimum core reset", 1'b1);
    credit_armed = 1'b0;
    check_reset_values("after minimum core reset");
    wait_core(100);

    // register port reset alone, during an access
    fork
      reg_write_word(ADDR_WIDTHS, 32'h0000_4444);
      begin
        #(5.3);
        cfg_rst_n = 1'b0;
        #(RESET_MIN);
        cfg_rst_n = 1'b1;
      end
    join
    check_fixed(ADDR_WIDTHS, "WIDTHS at once after minimum port reset", 1'b1);
    reg_read_word(ADDR_STATUS, status);
    model_width_error = status[BIT_WIDTH_ERROR];
    reg_write_word(ADDR_STATUS, 32'h8);
    read_status(status, 1'b0, "after minimum port reset");
    wait_core(100);

    // both together, then overlapping
    stop_traffic();
    wait_core(30);
    drain_and_check("before both resets");
    program_widths(16'h0062);
    set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, 100, 1);
    wait_core(150);
    credit_armed = 1'b1;
    #(0.53);
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    expect_read(ADDR_ID, ID_VALUE, "ID at once after both resets", 1'b1);
    check_reset_values("after both resets");
    read_status(status, 1'b0, "STATUS during traffic after both resets");
    wait_core(150);
    core_rst_n = 1'b0;
    #(3.1);
    cfg_rst_n  = 1'b0;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    #(3.3);
    cfg_rst_n  = 1'b1;
    credit_armed = 1'b0;
    check_fixed(ADDR_WIDTHS, "WIDTHS at once after overlapping resets", 1'b1);
    measure_throughput(600, rate);
    if (rate < THROUGHPUT_FLOOR)
      fail($sformatf("rate %0.3f after overlapping minimum resets", rate));
    final_check();
  endtask

  // ==========================================================================
  // Test: core reset during register transfers
  // ==========================================================================
  int           sweep_before = 0;
  int           sweep_after  = 0;

  // The outcome follows from whether the host took reg_ack high for an access
  // carried out before the reset.
  task automatic sweep_trial(bit write, real offset, logic [15:0] value, string what);
    logic [31:0] data;
    logic [31:0] expected;
    realtime     fall_time = 0.0;
    bit          before_reset;
    if (!write)
      program_widths(value);
    @(posedge cfg_clk);
    #(cfg_period * 0.1);
    fork
      begin
        #(8.0);
        reg_access(write, ADDR_WIDTHS, {16'h0, value}, data, 1'b1);
      end
      begin
        #(8.0 + offset);
        core_rst_n = 1'b0;
        fall_time  = $realtime;
        #(RESET_MIN);
        core_rst_n = 1'b1;
      end
    join
    before_reset = acknowledged_before(fall_time);
    if (before_reset)
      sweep_before++;
    else
      sweep_after++;
    if (write) begin
      expected = before_reset ? WIDTHS_RESET : {16'h0, value};
      expect_read(ADDR_WIDTHS, expected, $sformatf("%s, WIDTHS after write", what));
    end
    else begin
      expected = before_reset ? {16'h0, value} : WIDTHS_RESET;
      if (data !== expected)
        fail($sformatf("%s: read gave 0x%h, expected 0x%h", what, data, expected));
    end
  endtask

  // The host holds reg_req for some cfg_clk cycles after it has seen reg_ack,
  // and a core reset falls in that time. The reset clears the write, and the
  // request is neither carried out nor acknowledged again: reg_ack may still
  // be high at the first edge after the fall, but never rises again.
  task automatic held_request_trial(int hold);
    program_widths(16'h1133);
    @(posedge cfg_clk);
    #(cfg_period * 0.1);
    reg_write = 1'b1;
    reg_addr  = ADDR_WIDTHS;
    reg_wdata = 32'h0000_0233;
    reg_req   = 1'b1;
    do
      @(posedge cfg_clk);
    while (sample_reg_ack !== 1'b1);
    host_ack_time = $realtime;
    model_write(ADDR_WIDTHS, 32'h0000_0233);
    fork
      begin
        #(0.25);
        core_rst_n = 1'b0;
        #(RESET_MIN);
        core_rst_n = 1'b1;
      end
      begin
        bit low_seen = 1'b0;
        bit again    = 1'b0;
        for (int cycle = 0; cycle < hold; cycle++) begin
          @(posedge cfg_clk);
          if (sample_reg_ack !== 1'b1)
            low_seen = 1'b1;
          else if (low_seen && !again) begin
            again = 1'b1;
            fail($sformatf("request held %0d cycles after reg_ack: reg_ack rose again after the core reset", hold));
          end
        end
        #(cfg_period * 0.1);
        reg_req = 1'b0;
      end
    join
    do
      @(posedge cfg_clk);
    while (sample_reg_ack !== 1'b0);
    host_idle_time = $realtime;
    expect_read(ADDR_WIDTHS, WIDTHS_RESET, $sformatf("request held %0d cycles after reg_ack, WIDTHS after the core reset", hold));
  endtask

  // The host's register sees reg_ack through the board, within the 1.8 ns that
  // the port timing gives reg_* outside the block, so at an edge it takes
  // reg_ack as it stood up to that long before. A core reset that falls in
  // that time after reg_ack rose meets a host that has seen the acknowledge.
  // The reset clears the write, and the request is neither carried out nor
  // acknowledged again while the host holds reg_req.
  task automatic board_delay_trial(real delay, real lead);
    bit seen;
    bit low_seen = 1'b0;
    bit again    = 1'b0;
    program_widths(16'h1133);
    @(posedge cfg_clk);
    #(cfg_period * 0.1);
    reg_write = 1'b1;
    reg_addr  = ADDR_WIDTHS;
    reg_wdata = 32'h0000_0233;
    reg_req   = 1'b1;
    @(posedge reg_ack);
    fork
      begin
        #(cfg_period - lead);
        core_rst_n = 1'b0;
        #(RESET_MIN);
        core_rst_n = 1'b1;
      end
      begin
        #(cfg_period - delay);
        seen = reg_ack;
        if (seen)
          model_write(ADDR_WIDTHS, 32'h0000_0233);
        @(posedge cfg_clk);
        host_ack_time = $realtime;
        for (int cycle = 0; cycle < 16; cycle++) begin
          @(posedge cfg_clk);
          if (sample_reg_ack !== 1'b1)
            low_seen = 1'b1;
          else if (low_seen && !again) begin
            again = 1'b1;
            fail($sformatf("board delay %0.2f ns, reset %0.2f ns before the host's edge: reg_ack rose again while the host held reg_req",
                           delay, lead));
          end
        end
        #(cfg_period * 0.1);
        reg_req = 1'b0;
      end
    join
    if (!seen)
      fail("board delay trial: the host did not see reg_ack");
    do
      @(posedge cfg_clk);
    while (sample_reg_ack !== 1'b0);
    host_idle_time = $realtime;
    expect_read(ADDR_WIDTHS, WIDTHS_RESET,
                $sformatf("board delay %0.2f ns, reset %0.2f ns before the host's edge, WIDTHS after the core reset", delay, lead));
  endtask

  // The host holds reg_req for some cfg_clk cycles after it has seen reg_ack,
  // a core reset falls in that time, and the host raises its next request in
  // the cycle after it sees reg_ack low. That request is held through the
  // reset, then carried out and acknowledged.
  task automatic next_request_trial(int hold, real offset);
    logic [31:0] data;
    program_widths(16'h1133);
    @(posedge cfg_clk);
    #(cfg_period * 0.1);
    reg_write = 1'b1;
    reg_addr  = ADDR_WIDTHS;
    reg_wdata = 32'h0000_0233;
    reg_req   = 1'b1;
    do
      @(posedge cfg_clk);
    while (sample_reg_ack !== 1'b1);
    host_ack_time = $realtime;
    model_write(ADDR_WIDTHS, 32'h0000_0233);
    fork
      begin
        #(offset);
        core_rst_n = 1'b0;
        #(RESET_MIN);
        core_rst_n = 1'b1;
      end
      begin
        repeat (hold)
          @(posedge cfg_clk);
        #(cfg_period * 0.1);
        reg_req = 1'b0;
        do
          @(posedge cfg_clk);
        while (sample_reg_ack !== 1'b0);
        host_idle_time = $realtime;
        reg_read_word(ADDR_WIDTHS, data);
        if (data !== WIDTHS_RESET)
          fail($sformatf("request held %0d cycles after reg_ack, reset %0.2f ns after it: next read of WIDTHS gave 0x%h, expected 0x%h",
                         hold, offset, data, WIDTHS_RESET));
      end
    join
  endtask

  task automatic reset_sweep_trials();
    logic [31:0] data;
    logic [31:0] expected;
    realtime     fall_time;
    logic [15:0] values [4] = '{16'h1133, 16'h0233, 16'h0062, 16'h1115};
    sweep_before = 0;
    sweep_after  = 0;

    // reset start swept over every core cycle of a transfer
    for (int step = 0; step < 52; step++) begin
      real offset = -6.0 + step * core_period + 0.13 * (step % 5);
      sweep_trial(1'b1, offset, values[step % 4], $sformatf("write, reset at %0.2f ns", offset));
      sweep_trial(1'b0, offset, values[(step + 1) % 4], $sformatf("read, reset at %0.2f ns", offset));
    end

    // write erased a few core cycles after the request
    for (int cycles = 1; cycles <= 4; cycles++)
      sweep_trial(1'b1, cycles * core_period + 0.05, 16'h0152, $sformatf("write, reset %0d cycles after request", cycles));

    $display("reset sweep, cfg_clk %0.3f ns: %0d transfers acknowledged before the reset, %0d carried out after it",
             cfg_period, sweep_before, sweep_after);

    // old acknowledge against the next request
    for (int cycles = 0; cycles < 8; cycles++) begin
      program_widths(16'h1133);
      reg_access(1'b0, ADDR_ID, '0, data, 1'b0, 1'b1);
      if (data !== ID_VALUE)
        fail($sformatf("ID read before reset gave 0x%h", data));
      fork
        begin
          #(cycles * core_period + 0.07);
          core_rst_n = 1'b0;
          fall_time  = $realtime;
          #(RESET_MIN);
          core_rst_n = 1'b1;
        end
        begin
          do
            @(posedge cfg_clk);
          while (sample_reg_ack !== 1'b0);
          host_idle_time = $realtime;
          reg_read_word(ADDR_WIDTHS, data);
        end
      join
      expected = acknowledged_before(fall_time) ? 32'h1133 : WIDTHS_RESET;
      if (data === ID_VALUE)
        fail($sformatf("reset %0d cycles after release: old ID acknowledge answered the WIDTHS read", cycles));
      else if (data !== expected)
        fail($sformatf("reset %0d cycles after release: WIDTHS read gave 0x%h, expected 0x%h", cycles, data, expected));
    end

    // acknowledged write, request held through a core reset
    for (int hold = 1; hold <= 16; hold++)
      held_request_trial(hold);

    // acknowledge seen through the board as the core reset falls
    for (int trial = 0; trial < 6; trial++) begin
      real delay = trial < 2 ? 0.6 : trial < 4 ? 1.2 : 1.7;
      board_delay_trial(delay, delay * (trial % 2 + 1) / 3.0);
    end

    // next request at once after a core reset met the held request
    for (int hold = 1; hold <= 3; hold++)
      for (int quarter = 0; quarter < 4 * hold + 4; quarter++)
        next_request_trial(hold, quarter * cfg_period / 4.0 + 0.15);
  endtask

  // The trials run at the cfg_clk period given, then at SLOW_CFG_PERIOD, at
  // which a 16 ns core reset is shorter than two cfg_clk cycles and no reset
  // of the sweep falls in the time step of a core_clk sample. The period
  // changes during a register port reset of four cycles of the new period.
  task automatic test_reset_sweep();
    reset_sweep_trials();

    @(posedge cfg_clk);
    #(cfg_period * 0.1);
    cfg_rst_n = 1'b0;
    cfg_period = SLOW_CFG_PERIOD;
    #(RESET_MIN);
    repeat (4)
      @(posedge cfg_clk);
    #(cfg_period * 0.1);
    cfg_rst_n = 1'b1;
    reset_sweep_trials();

    // traffic still whole afterwards
    set_traffic(KEYS_UNIFORM, KEEP_RANDOM, 90, 90, 1);
    wait_core(300);
    final_check();
  endtask

  // ==========================================================================
  // Test: random mix
  // ==========================================================================
  task automatic test_random();
    logic [15:0] widths = random_widths();
    for (int d = 0; d < DIMS; d++)
      for (int i = 0; i < 6; i++) begin
        int n = random_below(64);
        reg_write_word(splitter_address(d, n), random_word());
        check_fixed(splitter_address(d, n), "random splitter");
      end
    program_widths(widths);
    $display("widths 0x%h", widths);
    for (int segment = 0; segment < 6; segment++) begin
      hot_cells = '{8'(random_word()), 8'(random_word()), 8'(random_word())};
      set_traffic(random_below(2) == 0 ? KEYS_UNIFORM : KEYS_HOT, random_below(2) == 0 ? KEEP_ALL : KEEP_RANDOM,
                  30 + random_below(71), 20 + random_below(81), 1 + random_below(16));
      hot_percent = 50;
      wait_core(350);
      if (random_below(2) == 0)
        drain_and_check($sformatf("random drain %0d", segment));
    end
    stop_traffic();
    wait_core(30);
    drain_and_check("drain before the sweep");
    splitter_sweep("random splitters");
    final_check();
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  initial begin : sequencer
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    read_period();
    random_state = {32'(seed) ^ 32'h2545_F491, 32'h9E37_79B9} | 64'h1;
    repeat (4)
      void'(random_word());
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    tin_valid   = 1'b0;
    tin_data    = '0;
    tin_keep    = '0;
    beat_data   = '0;
    beat_keep   = '0;
    lout_ready  = 1'b0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_en     = 1'b0;
    scan_in     = '0;
    for (int b = 0; b < BANKS; b++)
      bank_lines[b] = 0;
    reset_model();
    clear_scoreboard();

    if (test_name == "min_resets") begin
      set_traffic(KEYS_UNIFORM, KEEP_ALL, 100, 100, 1);
      credit_armed = 1'b1;
      power_up(RESET_MIN);
    end
    else begin
      power_up(POWER_UP_RESET);
      wait_core(12);
    end

    case (test_name)
      "workload":   test_workload();
      "skewed":     test_skewed();
      "stalls":     test_stalls();
      "registers":  test_registers();
      "drain":      test_drain();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "min_resets": test_min_resets();
      "reset_sweep": test_reset_sweep();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
