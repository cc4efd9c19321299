// ============================================================================
// pgp_handshake_tb.sv : register handshake against core resets, host's view
// ============================================================================

// The project's own bench of the register port's rule for a core reset
// (interface specification, "Core reset"): an access whose reg_ack the host
// has taken high at a cfg_clk edge is complete, and one whose reg_ack it has
// not taken is carried out after the reset and acknowledged. The host's
// register takes reg_ack as it stood a board delay before each edge (0 to
// 1.7 ns of the 1.8 ns that the port timing gives reg_* outside the block).
// Each trial writes or reads WIDTHS, lets a core reset of the minimum length
// fall at a swept time, holds reg_req 0 to 3 or 16 cycles after reg_ack as
// the host sees it, and raises the next request (a read of WIDTHS) in the cycle
// after the host sees reg_ack low. Split trials let the reset fall 5 to 60 ps
// before a cfg_clk edge and force the port side's register of the core reset
// to take the core as running at that edge, as inside its capture window.
//
// Checks: reg_ack changes only at cfg_clk edges; it is low at the host by
// the second cfg_clk edge after core_rst_n falls (the third after a split
// capture); no request waits for reg_ack longer than MAX_WAIT cycles; the
// host never sees a second reg_ack for one request; and WIDTHS after the
// trial, and the data of a read, follow the host's view: an access
// acknowledged before the reset is cleared or reports the state before it,
// one carried out after the reset stands or reports the state after it.
//
// Plusargs: cfg_period (ns, default 4.0), split (1: split trials only).
// The last line is HANDSHAKE PASS or HANDSHAKE FAIL.

`timescale 1ns/1ps

module pgp_handshake_tb;

  import pgp_pkg::*;

  localparam logic [15:0] ADDR_WIDTHS  = 16'h0008;
  localparam logic [31:0] WIDTHS_RESET = 32'h0000_2222;
  localparam logic [31:0] WIDTHS_START = 32'h0000_1133;
  localparam logic [31:0] WIDTHS_NEW   = 32'h0000_0233;
  localparam real         CORE_PERIOD  = 0.888;
  localparam real         RESET_MIN    = 16.0;
  localparam real         CFG_OFFSET   = 0.37;
  localparam int          MAX_WAIT     = 200;
  localparam int          MAX_ERRORS   = 40;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_rst_n  = 1'b0;
  logic         tin_ready;
  logic         lout_valid;
  logic [LINE_BITS-1:0] lout_data;
  logic [CELL_BITS-1:0] lout_cell;
  logic [LANES-1:0]     lout_keep;
  logic         reg_req   = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr  = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [TOP_CHAINS-1:0] scan_out;

  pgp_top dut (
    .core_clk   (core_clk),
    .cfg_clk    (cfg_clk),
    .core_rst_n (core_rst_n),
    .cfg_rst_n  (cfg_rst_n),
    .tin_valid  (1'b0),
    .tin_ready  (tin_ready),
    .tin_data   ('0),
    .tin_keep   ('0),
    .lout_valid (lout_valid),
    .lout_ready (1'b1),
    .lout_data  (lout_data),
    .lout_cell  (lout_cell),
    .lout_keep  (lout_keep),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks, and reg_ack as the host's register takes it
  // ==========================================================================
  real          cfg_period  = 4.0;
  real          board       = 0.0;
  int           error_count = 0;
  int           trials      = 0;
  realtime      cfg_edge_time = 0.0;
  longint       cfg_edges   = 0;
  logic         host_ack;
  logic [31:0]  host_rdata;

  // every change of reg_ack, so that the host can take it as it stood
  // `board` ns before an edge
  realtime      ack_times[$];
  logic         ack_values[$];

  function automatic logic ack_at(realtime when);
    logic value = 1'b0;
    for (int i = 0; i < ack_times.size(); i++)
      if (ack_times[i] <= when)
        value = ack_values[i];
    return value;
  endfunction

  // error kinds, counted apart in the last lines
  localparam int KINDS = 6;
  localparam string KIND_NAME[KINDS] = '{"reg_ack changed between cfg_clk edges",
                                         "reg_ack still high after a core reset",
                                         "request never acknowledged",
                                         "second reg_ack for one request",
                                         "wrong data after a core reset",
                                         "reg_ack high after reg_req fell"};
  int kind_count[KINDS];

  task automatic fail(int kind, string text);
    kind_count[kind]++;
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  initial begin : core_clock
    #0.1;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : cfg_clock
    real value;
    if ($value$plusargs("cfg_period=%f", value))
      cfg_period = value;
    #(CFG_OFFSET);
    forever begin
      #(cfg_period / 2.0);
      host_ack   = ack_at($realtime - board);
      host_rdata = reg_rdata;
      cfg_edge_time = $realtime;
      cfg_edges++;
      cfg_clk = 1'b1;
      #(cfg_period / 2.0);
      cfg_clk = 1'b0;
    end
  end

  // reg_ack leaves the slice from cfg_clk registers and changes only at a
  // cfg_clk edge (a port reset, which forces it low at once, is not used)
  always @(reg_ack) begin
    ack_times.push_back($realtime);
    ack_values.push_back(reg_ack);
    if (ack_times.size() > 64) begin
      void'(ack_times.pop_front());
      void'(ack_values.pop_front());
    end
    if (cfg_rst_n === 1'b1 && !$isunknown(reg_ack) && $realtime - cfg_edge_time > 0.001)
      fail(0, $sformatf("reg_ack changed to %b %0.3f ns after a cfg_clk edge", reg_ack, $realtime - cfg_edge_time));
  end

  // ==========================================================================
  // Host
  // ==========================================================================
  task automatic drive_step();
    @(posedge cfg_clk);
    #(cfg_period * 0.1);
  endtask

  // raise a request and wait until the host takes reg_ack high; returns the
  // edge time, or -1 after MAX_WAIT edges
  task automatic request_until_ack(bit write, logic [31:0] wdata, output realtime ack_time,
                                   output logic [31:0] rdata);
    int waited = 0;
    reg_write = write;
    reg_addr  = ADDR_WIDTHS;
    reg_wdata = wdata;
    reg_req   = 1'b1;
    ack_time  = -1.0;
    rdata     = '0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (host_ack !== 1'b1 && waited < MAX_WAIT);
    if (host_ack === 1'b1) begin
      ack_time = cfg_edge_time;
      rdata    = host_rdata;
    end
  endtask

  // lower reg_req after `hold` more edges, checking that reg_ack does not
  // rise again at the host, then wait until the host takes reg_ack low
  task automatic release_after(int hold, string what, output bit ok);
    bit low_seen = 1'b0;
    int waited   = 0;
    ok = 1'b1;
    for (int cycle = 0; cycle < hold; cycle++) begin
      @(posedge cfg_clk);
      if (host_ack === 1'b0)
        low_seen = 1'b1;
      else if (low_seen) begin
        fail(3, $sformatf("%s: reg_ack rose again while the host held reg_req", what));
        low_seen = 1'b0;
      end
    end
    #(cfg_period * 0.1);
    reg_req = 1'b0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (host_ack !== 1'b0 && waited < MAX_WAIT);
    if (host_ack !== 1'b0) begin
      fail(5, $sformatf("%s: reg_ack stayed high after reg_req fell", what));
      ok = 1'b0;
    end
  endtask

  task automatic plain_access(bit write, logic [31:0] wdata, output logic [31:0] rdata);
    realtime ack_time;
    bit      ok;
    drive_step();
    request_until_ack(write, wdata, ack_time, rdata);
    if (ack_time < 0.0) begin
      fail(2, "no reg_ack for an access without a reset");
      return;
    end
    release_after(0, "access without a reset", ok);
  endtask

  // ==========================================================================
  // Core reset and the split capture
  // ==========================================================================
  realtime fall_time;

  // the reset falls `lead` ns before the cfg_clk edge after `edges` more
  // edges; with split, the port side's register of the core reset takes the
  // core as running at that edge. reg_ack at the host at the second edge
  // after the fall (the third after a split capture) must be low.
  task automatic core_reset(real offset, bit split, int edges, real lead, string what);
    if (split) begin
      repeat (edges) @(posedge cfg_clk);
      #(cfg_period * 0.9 - lead);
    end
    else
      #(offset);
    core_rst_n = 1'b0;
    fall_time  = $realtime;
    if (split)
      force dut.port_core_sync_n = 1'b1;
    fork
      begin
        #(RESET_MIN);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge cfg_clk);
        if (split) begin
          #0.001;
          release dut.port_core_sync_n;
        end
        repeat (split ? 2 : 1) @(posedge cfg_clk);
        if (host_ack !== 1'b0)
          fail(1, $sformatf("%s: reg_ack still high at the host %0.3f ns after core_rst_n fell", what,
                         cfg_edge_time - fall_time));
      end
    join
  endtask

  // ==========================================================================
  // One trial
  // ==========================================================================
  // write: WIDTHS from 0x1133 to 0x0233; read: WIDTHS, which holds 0x1133
  task automatic trial(bit write, real delay, real offset, int hold, bit split, int edges, real lead);
    realtime     ack_time;
    logic [31:0] data;
    logic [31:0] next_data;
    logic [31:0] expected;
    bit          acked_first;
    bit          ok;
    string       what;
    trials++;
    board = 0.0;
    plain_access(1'b1, WIDTHS_START, data);
    board = delay;
    what = $sformatf("%s, board %0.1f ns, %s, hold %0d", write ? "write" : "read", delay,
                     split ? $sformatf("split capture, reset %0.3f ns before edge %0d", lead, edges + 1)
                           : $sformatf("reset %0.3f ns after the request", offset), hold);
    drive_step();
    fork
      core_reset(offset, split, edges, lead, what);
      begin
        request_until_ack(write, WIDTHS_NEW, ack_time, data);
        if (ack_time < 0.0)
          fail(2, $sformatf("%s: no reg_ack after %0d cfg_clk cycles", what, MAX_WAIT));
        else
          release_after(hold, what, ok);
      end
    join
    if (ack_time < 0.0) begin
      // the port may hang: end the request and reset the port, so that the
      // next trial starts clean
      reg_req   = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (6) @(posedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (6) @(posedge cfg_clk);
      board = 0.0;
      return;
    end
    // acknowledged before the reset when the host took reg_ack before
    // core_rst_n could have risen; carried out after it otherwise
    acked_first = ack_time < fall_time + RESET_MIN;
    if (!write) begin
      expected = acked_first ? WIDTHS_START : WIDTHS_RESET;
      if (data !== expected)
        fail(4, $sformatf("%s: read gave 0x%h, expected 0x%h (%s the reset)", what, data, expected,
                       acked_first ? "before" : "after"));
    end
    // the next request at once: a read of WIDTHS
    drive_step();
    request_until_ack(1'b0, '0, ack_time, next_data);
    if (ack_time < 0.0) begin
      fail(2, $sformatf("%s: no reg_ack for the next request", what));
      reg_req   = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (6) @(posedge cfg_clk);
      cfg_rst_n = 1'b1;
      repeat (6) @(posedge cfg_clk);
      board = 0.0;
      return;
    end
    release_after(0, what, ok);
    expected = write && !acked_first ? WIDTHS_NEW : WIDTHS_RESET;
    if (next_data !== expected)
      fail(4, $sformatf("%s: next read of WIDTHS gave 0x%h, expected 0x%h (%s the reset)", what, next_data,
                     expected, acked_first ? "acknowledged before" : "carried out after"));
    board = 0.0;
    repeat (2) @(posedge cfg_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : run
    static int  split_only = 0;
    static real boards[4] = '{0.0, 0.6, 1.2, 1.7};
    static real leads[4]  = '{0.005, 0.020, 0.040, 0.060};
    void'($value$plusargs("split=%d", split_only));
    #(RESET_MIN);
    cfg_rst_n = 1'b1;
    #(RESET_MIN);
    core_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    if (!split_only) begin
      // reset fall swept over ten cfg_clk cycles from the request, in
      // quarters of a cycle and a little off the edges; holds of 0 to 3
      // and of 16 cycles
      for (int write = 0; write < 2; write++)
        for (int b = 0; b < 4; b++)
          for (int step = 0; step < 40; step++)
            for (int hold = 0; hold < 2; hold++)
              trial(write[0], boards[b], step * cfg_period / 4.0 + 0.013 * (b + 1), hold == 0 ? step % 4 : 16,
                    1'b0, 0, 0.0);
    end
    // split capture, reset just before one of the first eight edges after
    // the request
    for (int write = 0; write < 2; write++)
      for (int l = 0; l < 4; l++)
        for (int edge_index = 0; edge_index < 8; edge_index++)
          for (int hold = 0; hold < 2; hold++)
            trial(write[0], 0.0, 0.0, hold, 1'b1, edge_index, leads[l]);
    $display("handshake: %0d trials at cfg_clk %0.3f ns", trials, cfg_period);
    for (int kind = 0; kind < KINDS; kind++)
      $display("handshake: %5d %s", kind_count[kind], KIND_NAME[kind]);
    if (error_count == 0)
      $display("HANDSHAKE PASS");
    else
      $display("HANDSHAKE FAIL: %0d errors", error_count);
    $finish;
  end

  initial begin : watchdog
    #(50_000_000.0);
    $display("ERROR: watchdog expired");
    $display("HANDSHAKE FAIL: watchdog");
    $finish;
  end

endmodule
