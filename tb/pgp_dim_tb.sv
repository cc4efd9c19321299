// ============================================================================
// pgp_dim_tb.sv : unit testbench of the dimension partition
// ============================================================================

`timescale 1ns/1ps

module pgp_dim_tb;
  import pgp_pkg::*;

  localparam int ADDRESSES = 2 ** INDEX_BITS;
  localparam int HISTORY   = 32;
  localparam int KEY_TOP   = 2 ** KEY_BITS - 1;

  // ==========================================================================
  // Clock, run options and watchdog
  // ==========================================================================

  real         period_ns = 0.888;
  int unsigned seed      = 0;
  int          cycles    = 20000;
  logic        core_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(1ms);
    $display("watchdog: no end after 1 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                        rst_n     = 1'b0;
  logic                        scan_en   = 1'b0;
  logic [DIM_CHAINS-1:0]       scan_in   = '0;
  logic [DIM_CHAINS-1:0]       scan_out;
  logic [LANES-1:0]            key_valid = '0;
  logic [LANES*KEY_BITS-1:0]   key_in    = '0;
  logic [LANES-1:0]            res_valid;
  logic [LANES*KEY_BITS-1:0]   res_key;
  logic [LANES*INDEX_BITS-1:0] res_index;
  logic                        spl_write = 1'b0;
  logic [INDEX_BITS-1:0]       spl_addr  = '0;
  logic [KEY_BITS-1:0]         spl_wdata = '0;
  logic [KEY_BITS-1:0]         spl_rdata;

  pgp_dim dut (
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .key_valid (key_valid),
    .key_in    (key_in),
    .res_valid (res_valid),
    .res_key   (res_key),
    .res_index (res_index),
    .spl_write (spl_write),
    .spl_addr  (spl_addr),
    .spl_wdata (spl_wdata),
    .spl_rdata (spl_rdata)
  );

  // ==========================================================================
  // Reference search
  // ==========================================================================

  function automatic logic [KEY_BITS-1:0] reset_value(int n);
    int level;
    int position;
    level = 0;
    while (2 ** (level + 1) - 1 <= n) begin
      level++;
    end
    position = n + 1 - 2 ** level;
    return KEY_BITS'((2 * position + 1) * 2 ** (KEY_BITS - 1 - level));
  endfunction

  function automatic bit stored(int n);
    return n < SPLITTERS && n < ADDRESSES - 1;
  endfunction

  // Cycle c of the table is the state that searches see in cycle c.
  logic [KEY_BITS-1:0] table_history [HISTORY][ADDRESSES];

  // Every index that a search may give when each step may use any state of
  // its splitter from cycle first to cycle last.
  function automatic logic [ADDRESSES-1:0] possible_indices(logic [KEY_BITS-1:0] key, int first, int last);
    logic [ADDRESSES-1:0] reach;
    logic [ADDRESSES-1:0] next;
    int                   n;
    reach = 1;
    for (int level = 0; level < LEVELS; level++) begin
      next = '0;
      for (int position = 0; position < 2 ** level; position++) begin
        if (reach[position]) begin
          n = 2 ** level - 1 + position;
          for (int c = first; c <= last; c++) begin
            if (stored(n) && key >= table_history[(c + HISTORY) % HISTORY][n]) begin
              next[2 * position + 1] = 1'b1;
            end else begin
              next[2 * position] = 1'b1;
            end
          end
        end
      end
      reach = next;
    end
    return reach;
  endfunction

  // ==========================================================================
  // Port history
  // ==========================================================================

  int                          cycle = 0;
  logic                        rst_history     [HISTORY];
  logic [LANES-1:0]            valid_history   [HISTORY];
  logic [LANES*KEY_BITS-1:0]   key_history     [HISTORY];
  logic                        write_history   [HISTORY];
  logic [INDEX_BITS-1:0]       address_history [HISTORY];
  logic [KEY_BITS-1:0]         data_history    [HISTORY];

  // The partition registers rst_n once, so a reset acts one cycle late.
  logic                        reset_q_history [HISTORY];

  initial begin
    for (int c = 0; c < HISTORY; c++) begin
      rst_history[c]     = 1'b0;
      valid_history[c]   = '0;
      key_history[c]     = '0;
      write_history[c]   = 1'b0;
      address_history[c] = '0;
      data_history[c]    = '0;
      reset_q_history[c] = 1'b0;
    end
  end

  // inputs of the cycle that ends at this edge
  always @(posedge core_clk) begin
    rst_history[cycle % HISTORY]     = rst_n;
    valid_history[cycle % HISTORY]   = key_valid;
    key_history[cycle % HISTORY]     = key_in;
    write_history[cycle % HISTORY]   = spl_write;
    address_history[cycle % HISTORY] = spl_addr;
    data_history[cycle % HISTORY]    = spl_wdata;
    cycle++;
  end

  // ==========================================================================
  // Register model and output checks
  // ==========================================================================

  logic                  write_q_history   [HISTORY];
  logic [INDEX_BITS-1:0] address_q_history [HISTORY];
  logic [KEY_BITS-1:0]   data_q_history    [HISTORY];

  int errors         = 0;
  int index_checks   = 0;
  int index_ranges   = 0;
  int read_checks    = 0;
  int valid_results  = 0;
  int index_bits_set = 0;

  task automatic report_error(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic int past(int delta);
    return (cycle - delta + HISTORY) % HISTORY;
  endfunction

  always @(negedge core_clk) begin
    int                    current;
    int                    previous;
    logic [KEY_BITS-1:0]   expected_rdata;
    logic                  clean;
    logic [KEY_BITS-1:0]   key;
    logic [INDEX_BITS-1:0] index;
    logic [ADDRESSES-1:0]  allowed;

    current  = past(0);
    previous = past(1);

    // access registers and table
    reset_q_history[current] = rst_history[previous];
    if (reset_q_history[previous]) begin
      write_q_history[current]   = write_history[previous];
      address_q_history[current] = address_history[previous];
      data_q_history[current]    = data_history[previous];
    end else begin
      write_q_history[current]   = 1'b0;
      address_q_history[current] = '0;
      data_q_history[current]    = '0;
    end

    for (int n = 0; n < ADDRESSES; n++) begin
      if (!reset_q_history[previous]) begin
        table_history[current][n] = stored(n) ? reset_value(n) : '0;
      end else if (write_q_history[previous] && address_q_history[previous] == n && stored(n)) begin
        table_history[current][n] = data_q_history[previous];
      end else begin
        table_history[current][n] = table_history[previous][n];
      end
    end

    if (reset_q_history[previous]) begin
      expected_rdata = table_history[previous][address_q_history[previous]];
    end else begin
      expected_rdata = '0;
    end

    if (cycle >= 3) begin
      if (spl_rdata !== expected_rdata) begin
        report_error($sformatf("spl_rdata %h, expected %h", spl_rdata, expected_rdata));
      end
      read_checks++;

      if (scan_out !== '0) begin
        report_error($sformatf("scan_out %b", scan_out));
      end

      // lanes, against the inputs of DIM_LATENCY cycles ago
      clean = 1'b1;
      for (int delta = 1; delta <= DIM_LATENCY; delta++) begin
        clean &= reset_q_history[past(delta)];
      end

      for (int t = 0; t < LANES; t++) begin
        key   = res_key[t*KEY_BITS +: KEY_BITS];
        index = res_index[t*INDEX_BITS +: INDEX_BITS];
        if (!clean) begin
          if (res_valid[t] !== 1'b0 || key !== '0) begin
            report_error($sformatf("lane %0d not cleared by reset: valid %b key %h", t, res_valid[t], key));
          end
        end else begin
          if (res_valid[t] !== valid_history[past(DIM_LATENCY)][t]) begin
            report_error($sformatf("lane %0d res_valid %b, expected %b", t, res_valid[t], valid_history[past(DIM_LATENCY)][t]));
          end
          if (key !== key_history[past(DIM_LATENCY)][t*KEY_BITS +: KEY_BITS]) begin
            report_error($sformatf("lane %0d res_key %h, expected %h", t, key, key_history[past(DIM_LATENCY)][t*KEY_BITS +: KEY_BITS]));
          end
          allowed = possible_indices(key_history[past(DIM_LATENCY)][t*KEY_BITS +: KEY_BITS], cycle - DIM_LATENCY + 1, cycle - 1);
          if ($isunknown(index) || !allowed[index]) begin
            report_error($sformatf("lane %0d key %h res_index %0d, allowed %h", t, key, index, allowed));
          end
          if ($countones(allowed) == 1) begin
            index_checks++;
          end else begin
            index_ranges++;
          end
          if (res_valid[t]) begin
            valid_results++;
            index_bits_set += $countones(index);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // current table as the searches will see it once the writes have landed
  logic [KEY_BITS-1:0] shadow [ADDRESSES];

  task automatic idle(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic apply_reset(int length);
    rst_n <= 1'b0;
    idle(length);
    rst_n <= 1'b1;
    for (int n = 0; n < ADDRESSES; n++) begin
      shadow[n] = stored(n) ? reset_value(n) : '0;
    end
    idle(2);
  endtask

  task automatic write_splitter(int n, logic [KEY_BITS-1:0] value);
    spl_write <= 1'b1;
    spl_addr  <= INDEX_BITS'(n);
    spl_wdata <= value;
    if (stored(n)) begin
      shadow[n] = value;
    end
    idle(1);
    spl_write <= 1'b0;
    spl_wdata <= KEY_BITS'($urandom);
  endtask

  task automatic read_splitter(int n);
    logic [KEY_BITS-1:0] expected;
    spl_addr <= INDEX_BITS'(n);
    idle(3);
    expected = stored(n) ? shadow[n] : '0;
    if (spl_rdata !== expected) begin
      report_error($sformatf("read of splitter %0d gave %h, expected %h", n, spl_rdata, expected));
    end
  endtask

  function automatic logic [KEY_BITS-1:0] random_key();
    int choice;
    int n;
    int offset;
    choice = $urandom_range(9);
    if (choice < 4) begin
      return KEY_BITS'($urandom);
    end else if (choice < 8) begin
      n      = $urandom_range(SPLITTERS - 1);
      offset = $urandom_range(2) - 1;
      return KEY_BITS'(int'(shadow[n]) + offset);
    end else if (choice == 8) begin
      return '0;
    end else begin
      return KEY_BITS'(KEY_TOP);
    end
  endfunction

  task automatic drive_keys(logic [LANES-1:0] valid);
    key_valid <= valid;
    for (int t = 0; t < LANES; t++) begin
      key_in[t*KEY_BITS +: KEY_BITS] <= random_key();
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every address, 63 and those past SPLITTERS included.
  task automatic test_read_back();
    for (int n = 0; n < ADDRESSES; n++) begin
      read_splitter(n);
    end
    for (int n = ADDRESSES - 1; n >= 0; n--) begin
      write_splitter(n, KEY_BITS'($urandom));
    end
    for (int n = 0; n < ADDRESSES; n++) begin
      read_splitter(n);
    end
  endtask

  // One valid key on each lane in turn, counted in rising edges.
  task automatic test_latency();
    int edges;
    for (int t = 0; t < LANES; t++) begin
      key_valid <= '0;
      idle(DIM_LATENCY + 2);
      key_valid[t] <= 1'b1;
      key_in[t*KEY_BITS +: KEY_BITS] <= random_key();
      @(negedge core_clk);
      key_valid <= '0;
      edges = 1;
      while (!res_valid[t] && edges < 4 * DIM_LATENCY) begin
        @(negedge core_clk);
        edges++;
      end
      if (edges != DIM_LATENCY) begin
        report_error($sformatf("lane %0d latency %0d cycles, expected %0d", t, edges, DIM_LATENCY));
      end
    end
  endtask

  // Keys at, just below and just above each splitter, at both ends of the range.
  task automatic test_compare_edges();
    for (int n = 0; n < SPLITTERS; n++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        key_valid <= '1;
        for (int t = 0; t < LANES; t++) begin
          key_in[t*KEY_BITS +: KEY_BITS] <= KEY_BITS'(int'(shadow[n]) + offset + t);
        end
        idle(1);
      end
    end
    key_in <= {(LANES / 2){KEY_BITS'(KEY_TOP), KEY_BITS'(0)}};
    idle(1);
    key_valid <= '0;
    idle(DIM_LATENCY);
  endtask

  // With every stored splitter at 0, each stored step gives 1 and each step
  // at an index that is not stored gives 0. With SPLITTERS at 63 only index
  // 63 is not stored, and no search reaches it.
  task automatic test_not_stored();
    int expected;
    for (int n = 0; n < ADDRESSES; n++) begin
      write_splitter(n, '0);
    end
    write_splitter(ADDRESSES - 1, 24'habcdef);
    read_splitter(ADDRESSES - 1);
    read_splitter(SPLITTERS - 1);

    expected = 0;
    for (int level = 0; level < LEVELS; level++) begin
      expected = 2 * expected + (stored(2 ** level - 1 + expected) ? 1 : 0);
    end

    key_valid <= '1;
    key_in    <= {KEY_BITS'(KEY_TOP), KEY_BITS'(0), KEY_BITS'(1), KEY_BITS'(KEY_TOP - 1)};
    idle(1);
    key_valid <= '0;
    idle(DIM_LATENCY - 1);
    for (int t = 0; t < LANES; t++) begin
      if (res_index[t*INDEX_BITS +: INDEX_BITS] != INDEX_BITS'(expected) || !res_valid[t]) begin
        report_error($sformatf("lane %0d gave index %0d with every splitter at 0, expected %0d",
                               t, res_index[t*INDEX_BITS +: INDEX_BITS], expected));
      end
    end
    $display("all splitters 0: index %0d on every lane (SPLITTERS %0d)", expected, SPLITTERS);
  endtask

  // Each splitter of the last level at its reset value, and one below it.
  // Where SPLITTERS is below 63, this walks across the first index that is
  // not stored.
  task automatic test_last_level();
    int first;
    first = 2 ** (LEVELS - 1) - 1;
    for (int position = 0; position <= first; position++) begin
      key_valid <= '1;
      key_in    <= {KEY_BITS'(reset_value(first + position)), KEY_BITS'(reset_value(first + position) - 1),
                    KEY_BITS'(reset_value(first + position)), KEY_BITS'(reset_value(first + position) + 1)};
      idle(1);
    end
    key_valid <= '0;
    idle(DIM_LATENCY);
  endtask

  // Random keys, splitter writes and reads, with a reset in mid-traffic.
  task automatic test_random(int count);
    for (int c = 0; c < count; c++) begin
      drive_keys(LANES'($urandom));
      if ($urandom_range(15) == 0) begin
        spl_write <= 1'b1;
        spl_addr  <= INDEX_BITS'($urandom);
        spl_wdata <= ($urandom_range(1) == 0) ? KEY_BITS'($urandom) : random_key();
      end else begin
        spl_write <= 1'b0;
        spl_wdata <= KEY_BITS'($urandom);
        if ($urandom_range(3) == 0) begin
          spl_addr <= INDEX_BITS'($urandom);
        end
      end
      if (c == count / 2) begin
        rst_n <= 1'b0;
        idle($urandom_range(1, 4));
        rst_n <= 1'b1;
        for (int n = 0; n < ADDRESSES; n++) begin
          shadow[n] = stored(n) ? reset_value(n) : '0;
        end
      end
      idle(1);
    end
    spl_write <= 1'b0;
    key_valid <= '0;
    idle(DIM_LATENCY + 2);
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n <= 1'b0;
    idle(1);
    apply_reset(4);

    test_read_back();
    apply_reset(3);
    test_latency();
    test_compare_edges();
    test_not_stored();
    test_compare_edges();
    apply_reset(2);
    test_last_level();
    test_compare_edges();
    test_random(cycles);

    $display("checked %0d exact indices, %0d indices during writes, %0d reads, %0d valid results with %0d index bits set",
             index_checks, index_ranges, read_checks, valid_results, index_bits_set);
    if (errors == 0 && index_checks > 0 && valid_results > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
