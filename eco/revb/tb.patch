# ============================================================================
# tb.patch : testbench runs of revisions B and A1
# ============================================================================

--- a/tb/pgp_tb.sv
+++ b/tb/pgp_tb.sv
@@ -27,6 +27,7 @@
   localparam int          BIT_DRAINING    = 1;
   localparam int          BIT_DRAIN_DONE  = 2;
   localparam int          BIT_WIDTH_ERROR = 3;
+  localparam int          BIT_STALL       = 4;
 
   // ==========================================================================
   // Timing and limits
@@ -47,6 +48,9 @@
   localparam int          FLUSH_AGE        = 8;
   localparam int          LINE_TIMEOUT     = 600;
   localparam int          STALL_SETTLE     = 40;
+  localparam int          STALL_LIMIT      = 15;
+  localparam int          STALL_MARGIN     = 4;
+  localparam int          LOSS_RUN_LIMIT   = 11;
 
   // ==========================================================================
   // Key patterns
@@ -62,6 +66,10 @@
   localparam int          KEEP_RANDOM    = 1;
   localparam int          KEEP_FIXED     = 2;
 
+  localparam int          STALL_CLEAR    = 0;
+  localparam int          STALL_SET      = 1;
+  localparam int          STALL_EITHER   = 2;
+
   // ==========================================================================
   // Design under test
   // ==========================================================================
@@ -117,12 +125,20 @@
   // Run state
   // ==========================================================================
   string        test_name   = "workload";
+  string        revision    = "A";
+  bit           stall_bit   = 1'b0;
+  bit           promotion   = 1'b0;
   int           seed        = 1;
   real          core_period = 0.888;
   longint       core_cycle  = 0;
   int           error_count = 0;
   bit           checks_on   = 1'b0;
 
+  realtime      host_idle_time = -1.0;
+  realtime      host_ack_time  = -1.0;
+  longint       host_req_cycle = 0;
+  bit           host_aborted   = 1'b0;
+
   logic [63:0]  random_state = 64'h9E37_79B9_7F4A_7C15;
 
   function automatic logic [31:0] random_word();
@@ -175,6 +191,15 @@
   longint       lines_since_reset;
   longint       lane_tuples [4];
 
+  // input stall, from the pin samples
+  int           stall_run        = 0;
+  int           stall_last_run   = 0;
+  longint       stall_run_start  = 0;
+  int           stall_state      = STALL_CLEAR;
+  longint       stall_set_cycle  = -1;
+  longint       stall_last_cycle = -1;
+  longint       stall_clear_ack  = -1;
+
   // value of a stored splitter after reset, in an even 63-splitter tree
   function automatic logic [23:0] default_splitter(int n);
     int level    = $clog2(n + 2) - 1;
@@ -196,6 +221,11 @@
     tuples_since_reset    = 0;
     lines_since_reset     = 0;
     lane_tuples           = '{0, 0, 0, 0};
+    stall_run             = 0;
+    stall_state           = STALL_CLEAR;
+    stall_set_cycle       = -1;
+    stall_last_cycle      = -1;
+    stall_clear_ack       = -1;
   endfunction
 
   function automatic bit splitter_stored(int n);
@@ -259,6 +289,13 @@
         model_drain_done = 1'b0;
       if (data[BIT_WIDTH_ERROR])
         model_width_error = 1'b0;
+
+      // A run past the limit near the write may set the bit again.
+      if (data[BIT_STALL] && stall_bit) begin
+        stall_state     = (stall_run > STALL_LIMIT || stall_last_cycle >= host_req_cycle - STALL_MARGIN)
+                        ? STALL_EITHER : STALL_CLEAR;
+        stall_clear_ack = core_cycle;
+      end
     end
     else if (is_splitter_address(word)) begin
       if (splitter_stored(int'(word[7:2])))
@@ -303,6 +340,23 @@
   longint       cell_accept_cycle [256];
   longint       cell_line_cycle [256];
   bit           drain_window    = 1'b0;
+  typedef struct {
+    int unsigned row;
+    longint      cycle;
+    logic [7:0]  cell_number;
+  } arrival_t;
+
+  bit           order_watch     = 1'b0;
+  arrival_t     arrivals [4][$];
+  int unsigned  cell_rows [256][$];
+  int unsigned  model_rows [256][$];
+  longint       model_written [256];
+  int           model_longest [4];
+
+  // consecutive losses at the allocator, kept by pgp_loss_monitor
+  bit           loss_watch      = 1'b0;
+  bit           loss_monitored  = 1'b0;
+  int           loss_longest [4];
 
   function automatic void clear_scoreboard();
     held.delete();
@@ -325,6 +379,8 @@
     tuples_since_reset++;
     lane_tuples[lane]++;
     cell_accept_cycle[entry.cell_number] = core_cycle;
+    if (order_watch)
+      arrivals[lane].push_back('{row, core_cycle, entry.cell_number});
   endfunction
 
   function automatic void remove_tuple(int position, logic [7:0] line_cell, logic [127:0] tuple);
@@ -474,6 +530,7 @@
   int           beat_gap         = 0;
   longint       last_offer_cycle = 0;
   bit           probe_ready      = 1'b0;
+  bit           valid_withheld   = 1'b0;
   logic [35:0]  plan [$];
   logic [95:0]  listed_keys [4][$];
 
@@ -584,7 +641,7 @@
       beat_pending     = 1'b1;
       last_offer_cycle = core_cycle;
     end
-    tin_valid = beat_pending;
+    tin_valid = beat_pending && !valid_withheld;
     if (beat_pending) begin
       tin_data = beat_data;
       tin_keep = beat_keep;
@@ -682,6 +739,38 @@
       fail("tin_ready or lout_valid unknown after reset");
   endfunction
 
+  // A run is counted in the same cycles as the core counts it, except
+  // just after a core reset, where the core may still be in reset while
+  // tin_ready is low, so a run that starts there is not held exact.
+  function automatic void track_stall();
+    if (!sample_core_rst_n) begin
+      stall_run = 0;
+      return;
+    end
+    if (sample_tin_valid === 1'b1 && sample_tin_ready !== 1'b1) begin
+      if (stall_run == 0)
+        stall_run_start = core_cycle;
+      stall_run++;
+    end
+    else begin
+      if (stall_run > 0)
+        stall_last_run = stall_run;
+      stall_run = 0;
+    end
+    if (stall_run > STALL_LIMIT) begin
+      stall_last_cycle = core_cycle;
+      if (stall_state != STALL_SET) begin
+        if (stall_run == STALL_LIMIT + 1 && core_cycle > stall_clear_ack + STALL_MARGIN &&
+            stall_run_start > release_cycle + READY_EDGE_LAST + 1) begin
+          stall_state     = STALL_SET;
+          stall_set_cycle = core_cycle;
+        end
+        else
+          stall_state = STALL_EITHER;
+      end
+    end
+  endfunction
+
   function automatic void take_beat();
     if (!(sample_tin_valid && sample_tin_ready === 1'b1 && sample_core_rst_n))
       return;
@@ -711,12 +800,16 @@
         fail($sformatf("partial line of cell %0d (lout_keep %b) outside a drain", sample_lout_cell, keep));
     end
     for (int k = 0; k < LANES; k++)
-      if (keep[k])
+      if (keep[k]) begin
+        if (order_watch)
+          cell_rows[sample_lout_cell].push_back(sample_lout_data[128 * k + 96 +: 32]);
         remove_tuple(k, sample_lout_cell, sample_lout_data[128 * k +: 128]);
+      end
   endfunction
 
   always @(posedge core_clk) begin
     if (checks_on) begin
+      track_stall();
       check_core_edge();
       take_beat();
       take_line();
@@ -789,10 +882,6 @@
   // ==========================================================================
   // Register host
   // ==========================================================================
-  realtime      host_idle_time = -1.0;
-  realtime      host_ack_time  = -1.0;
-  longint       host_req_cycle = 0;
-  bit           host_aborted   = 1'b0;
 
   task automatic wait_cfg_edge(int resets, output bit aborted);
     @(posedge cfg_clk or negedge cfg_rst_n);
@@ -900,8 +989,34 @@
     expect_read(address, expected, what, at_once);
   endtask
 
+  // A read sees a bit set within its own transfer either way.
+  function automatic void check_stall(logic seen, string what);
+    case (stall_state)
+      STALL_CLEAR:
+        if (seen !== 1'b0)
+          fail($sformatf("%s: STATUS.STALL set, longest run since the last clear %0d cycles or less",
+                         what, STALL_LIMIT));
+      STALL_SET:
+        if (seen !== 1'b1 && stall_set_cycle < host_req_cycle - STALL_MARGIN)
+          fail($sformatf("%s: STATUS.STALL clear after a run of more than %0d cycles ending at cycle %0d",
+                         what, STALL_LIMIT, stall_set_cycle));
+      default:
+        if (seen === 1'b1) begin
+          stall_state     = STALL_SET;
+          stall_set_cycle = -1;
+        end
+        else if (stall_run <= STALL_LIMIT && stall_last_cycle < host_req_cycle - STALL_MARGIN)
+          stall_state = STALL_CLEAR;
+    endcase
+  endfunction
+
   function automatic void check_status(logic [31:0] value, bit idle, string what);
-    if (value[31:4] != 0)
+    if (stall_bit) begin
+      if (value[31:5] != 0)
+        fail($sformatf("%s: STATUS reserved bits set (0x%h)", what, value));
+      check_stall(value[BIT_STALL], what);
+    end
+    else if (value[31:4] != 0)
       fail($sformatf("%s: STATUS reserved bits set (0x%h)", what, value));
     if (value[BIT_WIDTH_ERROR] !== model_width_error)
       fail($sformatf("%s: STATUS.WIDTH_ERROR %b, expected %b", what, value[BIT_WIDTH_ERROR], model_width_error));
@@ -1161,6 +1276,36 @@
   endtask
 
   // ==========================================================================
+  // Observed write order
+  // ==========================================================================
+  function automatic void start_watch();
+    for (int t = 0; t < LANES; t++)
+      arrivals[t].delete();
+    for (int c = 0; c < 256; c++)
+      cell_rows[c].delete();
+    order_watch = 1'b1;
+  endfunction
+
+  function automatic string lane_list(int unsigned rows [$]);
+    string text = "";
+    foreach (rows[i])
+      text = {text, $sformatf("%0d", rows[i][31:30])};
+    return text;
+  endfunction
+
+  // every cell of the replay against the lines that left
+  function automatic void check_rows(string what, bit show);
+    for (int c = 0; c < 256; c++)
+      if (model_rows[c].size() > 0) begin
+        if (show)
+          $display("%s: cell %0d written by lanes %s", what, c, lane_list(cell_rows[c]));
+        if (cell_rows[c] != model_rows[c])
+          fail($sformatf("%s: cell %0d written by lanes %s, expected %s",
+                         what, c, lane_list(cell_rows[c]), lane_list(model_rows[c])));
+      end
+  endfunction
+
+  // ==========================================================================
   // Flush read ageing
   // ==========================================================================
 
@@ -1168,6 +1313,8 @@
   // then ahead of a full credit's worth of beats from every lane to other
   // cells of the bank. That backlog claims the bank for the whole flush, so
   // each of the four reads loses FLUSH_AGE cycles before it takes the bank.
+  // The fourth tuple can also be written later behind the backlog, by the
+  // cycles that the grant replay gives it.
   task automatic flush_ageing(int bank);
     logic [7:0] target = 8'(bank + BANKS * ((5 * bank + 3) % ROWS));
     logic [7:0] others [$];
@@ -1176,6 +1323,9 @@
     longint     line;
     longint     alone;
     longint     claimed;
+    longint     write_alone;
+    longint     write_claimed;
+    longint     expected;
     for (int row = 0; row < ROWS; row++)
       if (8'(bank + BANKS * row) != target)
         others.push_back(8'(bank + BANKS * row));
@@ -1183,9 +1333,12 @@
     // bank idle
     for (int beat = 0; beat < 4; beat++)
       plan_beat(4'h1, target, target, target, target);
+    start_watch();
     send_plan();
     wait_line(target, cell_accept_cycle[target], line);
     alone = line - cell_accept_cycle[target];
+    void'(model_grants());
+    write_alone = model_written[target] - cell_accept_cycle[target];
 
     // At most two tuples reach each other cell, so no other line forms.
     for (int beat = 0; beat < LANE_CREDITS; beat++) begin
@@ -1197,15 +1350,25 @@
         beat_cells[0] = target;
       plan_beat(4'hF, beat_cells[0], beat_cells[1], beat_cells[2], beat_cells[3]);
     end
+    start_watch();
     send_plan();
     wait_line(target, cell_accept_cycle[target], line);
     claimed = line - cell_accept_cycle[target];
-    $display("flush ageing in bank %0d: line %0d cycles after its last tuple with the bank idle, %0d behind the backlog",
-             bank, alone, claimed);
-    if (claimed - alone != 4 * FLUSH_AGE)
+    void'(model_grants());
+    write_claimed = model_written[target] - cell_accept_cycle[target];
+    expected      = 4 * FLUSH_AGE + write_claimed - write_alone;
+    $display("flush ageing in bank %0d: line %0d cycles after its last tuple with the bank idle, %0d behind the backlog, %0d expected",
+             bank, alone, claimed, alone + expected);
+    if (claimed - alone != expected)
       fail($sformatf("bank %0d: line of cell %0d left %0d cycles after its last tuple behind a backlog, %0d with the bank idle; expected %0d more",
-                     bank, target, claimed, alone, 4 * FLUSH_AGE));
+                     bank, target, claimed, alone, expected));
     drain_and_check($sformatf("drain after flush ageing in bank %0d", bank));
+    order_watch = 1'b0;
+
+    // Each forced read meets four ready lanes in turn, two of them promoted
+    // in revision B. It delays the turn by one cycle and leaves the replayed
+    // order, so a lane other than the next in turn winning after it shows.
+    check_rows($sformatf("flush ageing in bank %0d", bank), 1'b0);
   endtask
 
   // ==========================================================================
@@ -2180,16 +2343,328 @@
   endtask
 
   // ==========================================================================
+  // Test: input stall status
+  // ==========================================================================
+  int           stall_delay = 12;
+
+  // A line waiting at a stalled output holds a drain open, which keeps
+  // tin_ready low until lout_ready rises.
+  task automatic hold_input();
+    logic [31:0] status;
+    ready_percent = 0;
+    ready_run     = 0;
+    plan_beat(4'hF, 8'd77, 8'd77, 8'd77, 8'd77);
+    send_plan();
+    wait_core(40);
+    drain_window = 1'b1;
+    reg_write_word(ADDR_CONTROL, 32'h1);
+    read_status(status, 1'b0, "drain held by the output");
+    if (!status[BIT_DRAINING])
+      fail("DRAINING low while a line waits at a stalled output");
+    @(posedge core_clk);
+    if (sample_tin_ready !== 1'b0)
+      fail("tin_ready high during a drain");
+  endtask
+
+  task automatic release_input();
+    logic [31:0] status;
+    int          polls = 0;
+    ready_percent = 100;
+    ready_run     = 0;
+    do begin
+      read_status(status, 1'b0, "drain release");
+      polls++;
+    end while (status[BIT_DRAINING] && polls < DRAIN_POLLS);
+    if (status[BIT_DRAINING])
+      fail("drain held by the output did not end");
+    drain_window = 1'b0;
+  endtask
+
+  function automatic void offer_one_beat(longint first);
+    key_mode         = KEYS_UNIFORM;
+    keep_mode        = KEEP_ALL;
+    valid_percent    = 100;
+    beat_gap         = 0;
+    offer_from_cycle = first;
+    beats_left       = 1;
+    traffic_on       = 1'b1;
+  endfunction
+
+  // The beat is offered from the edge after cycle first. It is taken at
+  // the first edge with tin_ready high, stall_delay edges after the first
+  // edge with lout_ready high, so the release edge sets the run length.
+  task automatic timed_run(int length, output int run);
+    longint first;
+    longint release_edge;
+    hold_input();
+    first        = core_cycle + 4 + (stall_delay > length ? stall_delay - length : 0);
+    release_edge = first + length + 1 - stall_delay;
+    offer_one_beat(first);
+    while (core_cycle < release_edge - 1)
+      @(posedge core_clk);
+    ready_percent = 100;
+    ready_run     = 0;
+    wait (beats_left == 0);
+    traffic_on       = 1'b0;
+    offer_from_cycle = 0;
+    run              = stall_last_run;
+    stall_delay      = int'(last_accept_cycle - release_edge);
+    release_input();
+    drain_and_check($sformatf("drain after a run of %0d cycles", run));
+  endtask
+
+  task automatic expect_stall(bit expected, string what);
+    logic [31:0] status;
+    read_status(status, 1'b0, what);
+    if (status[BIT_STALL] !== (expected && stall_bit))
+      fail($sformatf("%s: STATUS.STALL %b, expected %b", what, status[BIT_STALL], expected && stall_bit));
+  endtask
+
+  task automatic test_stall();
+    int lengths [2] = '{STALL_LIMIT, STALL_LIMIT + 1};
+    int run;
+    int tries;
+    reg_write_word(ADDR_STATUS, 32'h10);
+
+    // runs of exactly the limit and one more
+    foreach (lengths[i]) begin
+      tries = 0;
+      do begin
+        timed_run(lengths[i], run);
+        $display("stall: run of %0d cycles placed for %0d, tin_ready %0d edges after lout_ready",
+                 run, lengths[i], stall_delay);
+        expect_stall(run > STALL_LIMIT, $sformatf("after a run of %0d cycles", run));
+        if (run != lengths[i])
+          reg_write_word(ADDR_STATUS, 32'h10);
+        tries++;
+      end while (run != lengths[i] && tries < 4);
+      if (run != lengths[i])
+        fail($sformatf("no run of exactly %0d cycles could be placed", lengths[i]));
+    end
+
+    // sticky until written 1
+    wait_core(100);
+    expect_stall(1'b1, "100 cycles after the run");
+    reg_write_word(ADDR_STATUS, 32'h0000_000C);
+    expect_stall(1'b1, "after writing 1 to the other W1C bits");
+    reg_write_word(ADDR_STATUS, 32'hFFFF_FFEF);
+    expect_stall(1'b1, "after writing 0 to STALL and 1 elsewhere");
+    reg_write_word(ADDR_STATUS, 32'h0000_0010);
+    expect_stall(1'b0, "after writing 1 to STALL");
+
+    // Two runs of the limit split by one cycle with tin_valid low. The beat
+    // is withdrawn for that cycle, which the source would never do, and is
+    // offered again unchanged.
+    hold_input();
+    offer_one_beat(core_cycle);
+    repeat (STALL_LIMIT)
+      @(posedge core_clk);
+    valid_withheld = 1'b1;
+    @(posedge core_clk);
+    valid_withheld = 1'b0;
+    repeat (STALL_LIMIT)
+      @(posedge core_clk);
+    valid_withheld = 1'b1;
+    expect_stall(1'b0, "two runs of the limit split by a cycle without tin_valid");
+    release_input();
+    while (sample_tin_ready !== 1'b1)
+      @(posedge core_clk);
+    valid_withheld = 1'b0;
+    wait (beats_left == 0);
+    traffic_on = 1'b0;
+    drain_and_check("drain after the split runs");
+    expect_stall(1'b0, "after the split runs were taken");
+
+    // cleared by a core reset
+    hold_input();
+    offer_one_beat(core_cycle);
+    wait_core(3 * STALL_LIMIT);
+    valid_withheld = 1'b1;
+    expect_stall(1'b1, $sformatf("after a run of %0d cycles", stall_last_run));
+    #(0.31);
+    core_reset_pulse(RESET_MIN + 2.0);
+    drain_window  = 1'b0;
+    ready_percent = 100;
+    while (sample_tin_ready !== 1'b1)
+      @(posedge core_clk);
+    valid_withheld = 1'b0;
+    wait (beats_left == 0);
+    traffic_on = 1'b0;
+    expect_stall(1'b0, "after a core reset");
+
+    // stalled traffic still tracked
+    set_traffic(KEYS_HOT, KEEP_ALL, 100, 30, 24);
+    hot_cells   = '{8'd66};
+    hot_percent = 100;
+    wait_core(600);
+    final_check();
+  endtask
+
+  // ==========================================================================
+  // Bank grant order
+  // ==========================================================================
+  // Every head is taken as ready a fixed time after its beat, so the grants
+  // are modelled on the acceptance cycles. Heads lose only while ready.
+  function automatic longint model_grants();
+    arrival_t queue [4][$];
+    int       losses [4] = '{0, 0, 0, 0};
+    int       runs [4]   = '{0, 0, 0, 0};
+    longint   lost = 0;
+    longint   cycle = -1;
+    int       left = 0;
+    for (int c = 0; c < 256; c++) begin
+      model_rows[c].delete();
+      model_written[c] = -1;
+    end
+    for (int t = 0; t < LANES; t++) begin
+      model_longest[t] = 0;
+      queue[t] = arrivals[t];
+      left    += queue[t].size();
+      if (queue[t].size() > 0 && (cycle < 0 || queue[t][0].cycle < cycle))
+        cycle = queue[t][0].cycle;
+    end
+    while (left > 0) begin
+      for (int b = 0; b < BANKS; b++) begin
+        logic [3:0] ready  = '0;
+        int         winner = -1;
+        for (int t = 0; t < LANES; t++) begin
+          ready[t] = queue[t].size() > 0 && queue[t][0].cycle <= cycle && queue[t][0].cell_number[2:0] == 3'(b);
+          if (!ready[t])
+            continue;
+          if (winner < 0)
+            winner = t;
+          else if (promotion && losses[t] >= 2 && losses[t] > (losses[winner] >= 2 ? losses[winner] : 1))
+            winner = t;
+        end
+        for (int t = 0; t < LANES; t++) begin
+          if (!ready[t])
+            continue;
+          if (t == winner) begin
+            losses[t] = 0;
+            runs[t]   = 0;
+            model_rows[queue[t][0].cell_number].push_back(queue[t][0].row);
+            model_written[queue[t][0].cell_number] = cycle;
+            void'(queue[t].pop_front());
+            left--;
+          end
+          else begin
+            losses[t] = losses[t] < 7 ? losses[t] + 1 : 7;
+            runs[t]++;
+            model_longest[t] = runs[t] > model_longest[t] ? runs[t] : model_longest[t];
+            lost++;
+          end
+        end
+      end
+      cycle++;
+    end
+    return lost;
+  endfunction
+
+  // Planned beats go back to back into an idle slice. Each cell takes at
+  // most eight tuples, and no half waits long enough for its flush read to
+  // take the bank from a lane.
+  task automatic grant_pattern(string name);
+    logic [31:0] count_start;
+    logic [31:0] count_end;
+    longint      lost;
+    reg_read_word(ADDR_CONFLICTS, count_start);
+    start_watch();
+    send_plan();
+    wait_core(60);
+    drain_and_check($sformatf("drain after grant pattern %s", name));
+    order_watch = 1'b0;
+    reg_read_word(ADDR_CONFLICTS, count_end);
+    lost = model_grants();
+    check_rows($sformatf("grant pattern %s", name), 1'b1);
+    if (count_end - count_start != 32'(lost))
+      fail($sformatf("grant pattern %s: CONFLICTS rose by %0d, expected %0d", name, count_end - count_start, lost));
+  endtask
+
+  task automatic test_promotion();
+    logic [7:0] c = 8'(3 + BANKS * 5);
+    logic [7:0] d = 8'(3 + BANKS * 9);
+    logic [7:0] e = 8'(6 + BANKS * 2);
+    logic [7:0] f = 8'(6 + BANKS * 30);
+
+    // lane 0 kept busy while three lanes wait
+    plan_beat(4'hF, c, c, c, c);
+    plan_beat(4'h1, c, f, f, f);
+    plan_beat(4'h1, c, f, f, f);
+    grant_pattern("three behind lane 0");
+
+    // two busy lanes and two single tuples
+    plan_beat(4'hF, c, c, c, c);
+    plan_beat(4'h3, c, c, f, f);
+    plan_beat(4'h3, c, c, f, f);
+    grant_pattern("two busy lanes");
+
+    // two banks, lanes paired
+    plan_beat(4'hF, c, c, e, e);
+    plan_beat(4'hF, c, c, e, e);
+    plan_beat(4'h5, c, f, e, f);
+    plan_beat(4'h5, c, f, e, f);
+    grant_pattern("two banks");
+
+    // an empty beat, and a second cell of the bank
+    plan_beat(4'hF, c, c, c, d);
+    plan_beat(4'h1, c, f, f, f);
+    plan_beat(4'h0, c, c, c, c);
+    plan_beat(4'h9, c, f, f, d);
+    plan_beat(4'h2, f, c, f, f);
+    grant_pattern("empty beat and second cell");
+
+    // lanes 1 to 3 behind a long run of lane 0
+    plan_beat(4'hF, c, d, d, d);
+    for (int beat = 0; beat < 5; beat++)
+      plan_beat(4'h1, d, f, f, f);
+    plan_beat(4'hE, f, c, c, c);
+    grant_pattern("long run of lane 0");
+
+    // Four lanes held on bank 1 for 24 beats. Each cell takes three
+    // tuples, so no half fills and no flush read takes a cycle.
+    for (int beat = 0; beat < 24; beat++) begin
+      logic [7:0] cells [4];
+      for (int t = 0; t < LANES; t++)
+        cells[t] = 8'(1 + BANKS * ((LANES * beat + t) / 3));
+      plan_beat(4'hF, cells[0], cells[1], cells[2], cells[3]);
+    end
+    loss_longest = '{0, 0, 0, 0};
+    loss_watch   = 1'b1;
+    grant_pattern("four lanes on one bank");
+    loss_watch   = 1'b0;
+    $display("four lanes on one bank: longest runs of losses %0d %0d %0d %0d in the replay",
+             model_longest[0], model_longest[1], model_longest[2], model_longest[3]);
+    if (loss_monitored)
+      $display("four lanes on one bank: longest runs of losses %0d %0d %0d %0d at the allocator",
+               loss_longest[0], loss_longest[1], loss_longest[2], loss_longest[3]);
+    else
+      $display("four lanes on one bank: no loss monitor bound, losses at the allocator not measured");
+
+    // flush reads behind four busy lanes
+    flush_ageing(3);
+
+    set_traffic(KEYS_BANK, KEEP_ALL, 100, 100, 1);
+    hot_bank = 3'd4;
+    wait_core(400);
+    final_check();
+  endtask
+
+  // ==========================================================================
   // Sequencer
   // ==========================================================================
   initial begin : sequencer
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("revision=%s", revision));
+    stall_bit = revision == "B" || revision == "A1";
+    promotion = revision == "B";
+    if (revision != "A" && revision != "A1" && revision != "B")
+      fail($sformatf("unknown revision %s", revision));
     read_period();
     random_state = {32'(seed) ^ 32'h2545_F491, 32'h9E37_79B9} | 64'h1;
     repeat (4)
       void'(random_word());
-    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
+    $display("test %s, seed %0d, revision %s, core_clk %0.3f ns", test_name, seed, revision, core_period);
 
     core_rst_n  = 1'b0;
     cfg_rst_n   = 1'b0;
@@ -2222,15 +2697,23 @@
 
     case (test_name)
       "workload":   test_workload();
-      "skewed":     test_skewed();
+      "skewed": begin
+        test_skewed();
+        test_promotion();
+      end
       "stalls":     test_stalls();
-      "registers":  test_registers();
+      "registers": begin
+        test_registers();
+        test_stall();
+      end
       "drain":      test_drain();
       "core_reset": test_core_reset();
       "port_reset": test_port_reset();
       "min_resets": test_min_resets();
       "reset_sweep": test_reset_sweep();
       "random":     test_random();
+      "stall":      test_stall();
+      "promotion":  test_promotion();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
-+test=workload
-+test=skewed
-+test=stalls
-+test=registers
-+test=drain
-+test=core_reset
-+test=port_reset
-+test=min_resets +verilator+rand+reset+2 +verilator+seed+2
-+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2
-+test=random +seed=1
-+test=random +seed=2
-+test=drain +seed=2
++test=workload +revision=B
++test=skewed +revision=B
++test=stalls +revision=B
++test=registers +revision=B
++test=drain +revision=B
++test=core_reset +revision=B
++test=port_reset +revision=B
++test=min_resets +verilator+rand+reset+2 +verilator+seed+2 +revision=B
++test=reset_sweep +verilator+rand+reset+2 +verilator+seed+2 +revision=B
++test=random +seed=1 +revision=B
++test=random +seed=2 +revision=B
++test=drain +seed=2 +revision=B
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -49,7 +49,9 @@
       tb/pgp_tb.sv -o pgp_tb
     obj_dir/pgp_tb +test=workload +period_ns=0.888
 
-Each line of ``tb/runs.txt`` is one run, started from the project root. A run
+Each line of ``tb/runs.txt`` is one run, started from the project root. The
+list is that of revision B, and the twelve runs of revision A are its lines
+without ``+revision=B``. A run
 passes when its last line is ``BENCH PASS``. Every failed check prints a line
 starting with ``ERROR`` with the time and the core cycle, and the run ends with
 ``BENCH FAIL``. The same file list and plusargs run in the four-state
@@ -64,6 +66,7 @@
 test         workload   sequence to run (see the runs table)
 seed         1          seed of the bench's own random generator
 period_ns    0.888      core_clk period in ns
+revision     A          design revision, A, A1 or B (see "Revision B")
 ============ ========== ===================================================
 
 Checks
@@ -87,6 +90,7 @@
 Recovery                 tin_ready rises at the sixth or seventh core edge after core_rst_n rises
 Acknowledge              reg_ack rises only at a cfg_clk edge, with reg_req high, out of reset
 Registers                read data against the model, STATUS bits against the drain state
+Stall status             revisions B and A1, STATUS.STALL against the count of held cycles
 End of run               drain, STATUS.EMPTY and DRAIN_DONE, TUPLES and LINES against the count
 ======================== ==========================================================
 
@@ -151,6 +155,12 @@
 test=random, seed 1 and 2            random widths and splitters, traffic and drains, a splitter
                                      sweep under the unsorted splitters
 test=drain, seed 2                   the drain run with other keys and timing
+test=stall                           STALL after runs of exactly 15 and 16 cycles, held, cleared
+                                     by writing 1, not set by split runs, cleared by a core reset,
+                                     then stalling traffic to one cell (also run after registers)
+test=promotion                       grant order in six planned patterns, flush read ageing in
+                                     bank 3 behind four busy lanes, traffic to one bank (also run
+                                     after skewed)
 ==================================== ==============================================================
 
 The outcome of a transfer cut by a core reset follows from whether the host saw
@@ -237,17 +247,162 @@
 ``+verilator+seed+N``. In the four-state simulator the design is given a random
 two-state start instead. The bench initialises all of its own state.
 
+Revision B
+==========
+
+With ``+revision=B`` the bench checks the two changes of "Positano-GP slice:
+design specification", section "Late changes". Without it STATUS bit 4 must
+read 0 like every reserved bit, and the stall and promotion runs expect the
+behaviour of revision A (STALL never set, grants in fixed lane order), so they
+can be run against either design.
+
+Revision A1 is revision A with the stall status alone. With ``+revision=A1``
+STATUS bit 4 is checked as STALL exactly as in revision B, and the grant
+replay, the grant patterns and the flush read ageing figure are those of
+revision A (fixed lane order, 32 cycles).
+
+Input stall status
+------------------
+
+At every core edge the bench counts the cycles in a row with tin_valid high
+and tin_ready low, from the pin samples. STALL is expected set from the edge
+at which a run reaches 16 cycles, and clear after a core reset or a write of
+1 to bit 4 until the next such run. Every STATUS read of a revision B or A1
+run is checked against this count, with three allowances:
+
+* a read may return either value when the run passed 15 cycles within 4 core
+  cycles before its request or during its transfer,
+* a write of 1 within 4 cycles of a run longer than 15 cycles, or during it,
+  leaves the bit open until a read sees it, because the rule does not say
+  whether a run still in progress sets the bit again,
+* a run that starts within 8 core edges of a core reset release is not held
+  exact, because the core can still be in reset while tin_ready is low.
+
+The stall run holds tin_ready low with a drain that a line waiting at a
+stalled output keeps open. A beat is offered from a chosen edge and is taken
+at the first edge with tin_ready high, which comes a fixed number of edges
+after lout_ready rises (5 in revision B). The bench measures that delay in
+every trial and sets the release edge from it, so each run length is placed
+in at most four trials. The sequence and the value expected after each step
+are listed in the table below.
+
+==================================================== =====
+Step                                                 STALL
+==================================================== =====
+run of exactly 15 cycles                             0
+run of exactly 16 cycles                             1
+100 cycles later                                     1
+write 0x0000_000C, then 0xFFFF_FFEF                  1
+write 0x0000_0010                                    0
+two runs of 15 cycles split by one without tin_valid 0
+run of 45 cycles                                     1
+core reset                                           0
+==================================================== =====
+
+The split runs withdraw the offered beat for one cycle while tin_ready is low,
+which the interface does not allow a source to do, and then offer it again
+unchanged. Only STALL can see the withdrawal. The run ends with traffic to one
+cell from every lane and lout_ready low 70% of the time, in bursts of up to 24
+cycles, where only the count above is checked.
+
+Bank grant order
+----------------
+
+The order in which a cell was written can be seen at the ports, because tuple
+k of a line comes from slot k and the lines of one cell leave in the order in
+which their halves filled. The promotion run sends six planned patterns of
+back-to-back beats into an idle slice and drains after each. Every head is
+taken as ready a fixed time after its beat, so the bench replays the grant
+rule on the cycles in which the beats were accepted. In each cycle and bank,
+among the lanes whose head is ready, a lane that lost in each of the two cycles
+before wins, the one with the most consecutive losses first and the lower lane
+on a tie. With no such lane the lowest ready lane wins. Every cell of a pattern
+must leave with its tuples in the replayed order, and CONFLICTS must rise by
+the replayed count of lost lane cycles. No cell takes more than eight tuples
+and no full half waits 8 cycles for its flush read, so no flush read takes the
+bank from a lane. In revision A the replay uses the fixed lane order.
+
+The patterns and the lanes in the order in which they wrote each cell are
+listed in the table below. Cells 43 and 75 are in bank 3 and cell 22 is in
+bank 6.
+
+=========================== ================================ ====== ======== ==========
+Pattern                     Beats (keep, then cells)         Cell   Rev. B   Rev. A
+=========================== ================================ ====== ======== ==========
+three behind lane 0         1111 to 43, 0001 to 43 twice     43     001230   000123
+two busy lanes              1111 to 43, 0011 to 43 twice     43     00123011 00011123
+two banks                   1111 to 43 43 22 22 twice,       43     001001   000011
+                            0101 twice                       22     223223   222233
+empty beat and second cell  1111 to 43 43 43 75, 0001,       43     001201   001012
+                            0000, 1001, 0010                 75     33       33
+long run of lane 0          1111 to 43 75 75 75, 0001 to 75  43     0123     0123
+                            five times, 1110 to 43           75     01230000 00000123
+=========================== ================================ ====== ======== ==========
+
+A sixth pattern holds all four lanes on bank 1 for 24 beats, three tuples to
+each of its 32 cells in beat and lane order, so no half fills. Each cell must
+again leave in the replayed order, and the run prints the longest run of
+lost cycles of each lane in the replay (3, 3, 3 and 4). With promoted lanes
+served in lane order lane 3 would lose until the other lanes are empty, and
+every cell from the ninth beat on would leave in another order.
+
+In this pattern the bound of design review case S4 is measured on the design.
+The module ``pgp_loss_monitor`` (``tb/pgp_loss_monitor.sv``) is bound into
+``pgp_allocator`` and counts, for each lane, the core cycles in a row in which
+the allocator's ``head_ready`` is high and its grant ``win`` is low. With
+``+revision=B`` an assertion fails the run at the twelfth such cycle of lane
+3, since "Positano-GP slice: design specification", section "Late changes",
+allows 11 at most. The run prints the longest runs at the allocator beside
+those of the replay. On the patched RTL both give 3, 3, 3 and 4.
+
+The monitor is left out of the bench that sign-off builds, because that bench
+may not reach inside the design, and out of netlist runs, which keep neither
+net under its name. Without it the run prints that the losses at the
+allocator were not measured. ``eco/cases.mk`` builds the promotion sequence
+with the monitor on the patched RTL and on the faulty allocators, and fails
+when the losses were not measured.
+
+The patterns check promotion after two losses, a tie between promoted lanes,
+the lane with most losses ahead of a lower promoted lane (four losses against
+two in the second pattern), and a lane without losses that keeps its place
+behind promoted ones. The run also repeats the flush read ageing sequence in
+bank 3, where each of the four reads of a line must take the bank from four
+backlogged lanes, promoted ones included, after exactly 8 cycles.
+
+Flush read ageing in revision B
+-------------------------------
+
+Behind the backlog of the flush read ageing sequence the fourth lane 0 tuple
+is no longer written first. The bench replays the grant rule on the accepted
+beats of both passes and adds the difference in the replayed write cycle of
+that tuple to the four waits of 8 cycles. In revision B lanes 1 to 3 are
+promoted after two losses and go ahead of lane 0, so the tuple is written 6
+cycles later and the line must leave exactly 38 cycles later than with the
+bank idle. In revision A the replay gives 0 and the figure stays 32. The
+cycle model with the ``promote`` option and a loss limit of 7 gives the same
+6 and 38 for this pattern.
+
+Every forced read of the sequence meets four ready lanes taking the bank in
+turn, two of them promoted. The read delays the turn by one cycle, and the
+next lane in turn, the promoted one with the most losses, must win right
+after it. The other cells of the backlog, two tuples each, must therefore
+leave in the order of the replay, which leaves the reads out.
+
 Not covered
 ===========
 
-The promoted-lane rule of the first late change (a lane that loses bank
-arbitration twice in a row wins the next cycle) is not built yet. A run for it
-is planned with the change: four lanes held on one bank, checking that no lane
-waits more than two cycles for its bank and that CONFLICTS follows the new order.
+The grant rule is checked exactly only in the planned patterns. Under a
+continuous load on one bank, where flush reads and full cells take cycles from
+the lanes, only the tuple order, the flush read ageing and the end-of-run
+checks apply, and the bound on the consecutive losses of lane 3 is checked
+only in the sixth pattern. A loss counter that saturates at 3 behaves like
+the 3-bit counter in every pattern and is not told apart. A 2-bit counter
+that wraps after 3 losses fails the first, second and fifth patterns.
 
 Register writes to WIDTHS or a splitter while tuples flow are not tested,
 because the result is left open and the host drains first. CONFLICTS is checked
-exactly only in the two directed patterns of the skewed run. The credit round
+exactly only in the two directed patterns of the skewed run and in the grant
+patterns. The credit round
 trip is checked only as 16 beats taken back to back after a reset. The
 round-robin order of flush reads within a bank, which the design specification
 gives, is not checked, because the interface specification leaves the order of
--- /dev/null
+++ b/tb/pgp_loss_monitor.sv
@@ -0,0 +1,46 @@
+// ============================================================================
+// pgp_loss_monitor.sv : lost bank grants in a row at the allocator
+// ============================================================================
+
+// The monitor reads the allocator's own grant (win) and ready heads, so it is
+// built with the RTL alone. Sign-off's bench may not reach inside the design,
+// and a netlist keeps neither net under its name, so the monitor is kept out
+// of both and the bench prints that the losses were not measured.
+module pgp_loss_monitor
+  import pgp_pkg::*;
+(
+  input logic             core_clk,
+  input logic             rst_n,
+  input logic [LANES-1:0] head_ready,
+  input logic [LANES-1:0] win
+);
+
+  int runs [LANES];
+
+  initial
+    pgp_tb.loss_monitored = 1'b1;
+
+  always @(posedge core_clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (!rst_n || !pgp_tb.loss_watch || win[lane])
+        runs[lane] = 0;
+      else if (head_ready[lane])
+        runs[lane]++;
+      if (runs[lane] > pgp_tb.loss_longest[lane])
+        pgp_tb.loss_longest[lane] = runs[lane];
+    end
+
+    // Design review case S4, reported once a run, at its twelfth loss
+    assert (!pgp_tb.promotion || runs[LANES-1] != pgp_tb.LOSS_RUN_LIMIT + 1)
+      else pgp_tb.fail($sformatf("lane %0d lost more than %0d bank grants in a row at the allocator",
+                                 LANES - 1, pgp_tb.LOSS_RUN_LIMIT));
+  end
+
+endmodule
+
+bind pgp_allocator pgp_loss_monitor u_loss_monitor (
+  .core_clk   (core_clk),
+  .rst_n      (rst_n),
+  .head_ready (head_ready),
+  .win        (win)
+);
