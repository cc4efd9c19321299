// ============================================================================
// pgp_top_smoke_tb.sv : bring-up testbench of the slice top
// ============================================================================

`timescale 1ps / 1ps

module pgp_top_smoke_tb;

  import pgp_pkg::*;

  localparam time CORE_PERIOD  = 888;
  localparam time CFG_PERIOD   = 4000;
  localparam time RESET_LENGTH = 16000;
  localparam time WATCHDOG     = 100_000_000;

  localparam logic [15:0] ADDRESS_ID        = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL   = 16'h0004;
  localparam logic [15:0] ADDRESS_WIDTHS    = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS    = 16'h000C;
  localparam logic [15:0] ADDRESS_TUPLES    = 16'h0010;
  localparam logic [15:0] ADDRESS_LINES     = 16'h0014;
  localparam logic [15:0] ADDRESS_CONFLICTS = 16'h0018;
  localparam logic [15:0] ADDRESS_SPLITTER  = 16'h1000;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  logic                  core_clk   = 1'b0;
  logic                  cfg_clk    = 1'b0;
  logic                  core_rst_n = 1'b0;
  logic                  cfg_rst_n  = 1'b0;
  logic                  tin_valid  = 1'b0;
  logic                  tin_ready;
  logic [LINE_BITS-1:0]  tin_data   = '0;
  logic [LANES-1:0]      tin_keep   = '0;
  logic                  lout_valid;
  logic                  lout_ready = 1'b0;
  logic [LINE_BITS-1:0]  lout_data;
  logic [CELL_BITS-1:0]  lout_cell;
  logic [LANES-1:0]      lout_keep;
  logic                  reg_req    = 1'b0;
  logic                  reg_write  = 1'b0;
  logic [15:0]           reg_addr   = '0;
  logic [31:0]           reg_wdata  = '0;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic [TOP_CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(CFG_PERIOD / 2) cfg_clk = !cfg_clk;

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
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  int  errors = 0;
  time acknowledge_time;
  time reset_time;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  logic [KEY_BITS-1:0] splitter [DIMS][64];
  logic [15:0]         widths_model;

  function automatic logic [KEY_BITS-1:0] reset_splitter(int n);
    int level;
    int position;
    level    = $clog2(n + 2) - 1;
    position = n + 1 - (1 << level);
    return KEY_BITS'((2 * position + 1) << (KEY_BITS - 1 - level));
  endfunction

  task automatic reset_model();
    widths_model = 16'h2222;
    for (int dim = 0; dim < DIMS; dim++) begin
      for (int n = 0; n < 64; n++) begin
        splitter[dim][n] = reset_splitter(n);
      end
    end
  endtask

  function automatic logic [5:0] search(int dim, logic [KEY_BITS-1:0] key);
    int position;
    int n;
    bit result;
    position = 0;
    for (int level = 0; level < LEVELS; level++) begin
      n      = (1 << level) - 1 + position;
      result = (n < SPLITTERS && n != 63) ? key >= splitter[dim][n] : 1'b0;
      position = 2 * position + int'(result);
    end
    return 6'(position);
  endfunction

  function automatic logic [CELL_BITS-1:0] cell_of(logic [TUPLE_BITS-1:0] tuple);
    logic [CELL_BITS-1:0] cell_number;
    int                   offset;
    int                   width;
    logic [5:0]           index;
    cell_number = '0;
    offset      = 0;
    for (int dim = 0; dim < DIMS; dim++) begin
      width = int'(widths_model[4*dim +: 4]);
      index = search(dim, tuple[KEY_BITS*dim +: KEY_BITS]);
      if (width > 0) begin
        cell_number = cell_number | CELL_BITS'((32'(index) >> (6 - width)) << offset);
      end
      offset += width;
    end
    return cell_number;
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [TUPLE_BITS-1:0] expected [256][$];
  int                    held_tuples;
  int                    accepted_count;
  int                    line_count;
  int                    last_row = -1;
  bit                    draining;

  task automatic clear_scoreboard();
    for (int cell_index = 0; cell_index < 256; cell_index++) begin
      expected[cell_index].delete();
    end
    held_tuples    = 0;
    accepted_count = 0;
    line_count     = 0;
  endtask

  // ==========================================================================
  // Tuple source
  // ==========================================================================

  int tuples_to_send;
  int valid_percent = 100;
  int lout_percent  = 100;
  int row_serial    = 0;
  bit few_cells     = 1'b0;
  bit single_tuple  = 1'b0;

  function automatic logic [TUPLE_BITS-1:0] new_tuple();
    logic [TUPLE_BITS-1:0] tuple;
    for (int dim = 0; dim < DIMS; dim++) begin
      tuple[KEY_BITS*dim +: KEY_BITS] = KEY_BITS'($urandom);
      // two cells only, to run the lane FIFOs out of credits
      if (few_cells) begin
        tuple[KEY_BITS*dim + 18 +: 6] = 6'($urandom_range(1));
      end
    end
    tuple[127:96] = 32'(row_serial);
    row_serial++;
    return tuple;
  endfunction

  always @(posedge core_clk) begin
    if (tin_valid && tin_ready) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (tin_keep[lane]) begin
          expected[cell_of(tin_data[TUPLE_BITS*lane +: TUPLE_BITS])].push_back(tin_data[TUPLE_BITS*lane +: TUPLE_BITS]);
          held_tuples++;
          accepted_count++;
          last_row = int'(tin_data[TUPLE_BITS*lane + 96 +: 32]);
        end
      end
    end
    if (!(tin_valid && !tin_ready)) begin
      if (tuples_to_send > 0 && core_rst_n && int'($urandom_range(99)) < valid_percent) begin
        logic [LANES-1:0]     keep;
        logic [LINE_BITS-1:0] data;
        keep = ($urandom_range(9) < 7) ? 4'b1111 : 4'($urandom);
        if (single_tuple) begin
          keep = 4'b0001;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          data[TUPLE_BITS*lane +: TUPLE_BITS] = new_tuple();
        end
        tin_valid      <= 1'b1;
        tin_keep       <= keep;
        tin_data       <= data;
        tuples_to_send = tuples_to_send - 4;
      end else begin
        tin_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Line sink
  // ==========================================================================

  logic                 stalled;
  logic [LINE_BITS-1:0] stalled_data;
  logic [CELL_BITS-1:0] stalled_cell;
  logic [LANES-1:0]     stalled_keep;

  always @(posedge core_clk) begin
    if (stalled && core_rst_n) begin
      if (!lout_valid || lout_data != stalled_data || lout_cell != stalled_cell || lout_keep != stalled_keep) begin
        fail("line changed while stalled");
      end
    end
    stalled      <= lout_valid && !lout_ready;
    stalled_data <= lout_data;
    stalled_cell <= lout_cell;
    stalled_keep <= lout_keep;

    if (lout_valid && lout_ready) begin
      int present;
      present = 0;
      line_count++;
      for (int slot = 0; slot < LANES; slot++) begin
        present += int'(lout_keep[slot]);
      end
      if (lout_keep != 4'b1111 && !(draining && lout_keep == 4'((1 << present) - 1) && present > 0)) begin
        fail($sformatf("line of cell %0d has keep %b", lout_cell, lout_keep));
      end
      for (int slot = 0; slot < LANES; slot++) begin
        if (lout_keep[slot]) begin
          logic [TUPLE_BITS-1:0] tuple;
          int                    found;
          tuple = lout_data[TUPLE_BITS*slot +: TUPLE_BITS];
          found = -1;
          for (int entry = 0; entry < expected[lout_cell].size(); entry++) begin
            if (found < 0 && expected[lout_cell][entry] == tuple) begin
              found = entry;
            end
          end
          if (found < 0) begin
            fail($sformatf("row %0d left in cell %0d, which it does not belong to", tuple[127:96], lout_cell));
          end else begin
            expected[lout_cell].delete(found);
            held_tuples--;
          end
        end
      end
    end
    lout_ready <= int'($urandom_range(99)) < lout_percent;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] rdata);
    int cycles;
    @(posedge cfg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    cycles = 0;
    do begin
      @(posedge cfg_clk);
      cycles++;
    end while (!reg_ack && cycles < 1000);
    if (cycles >= 1000) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    rdata = reg_rdata;
    acknowledge_time = $time;
    reg_req <= 1'b0;
    do begin
      @(posedge cfg_clk);
    end while (reg_ack);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata;
    register_access(1'b0, address, '0, rdata);
    if ((rdata & mask) != (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, rdata, value, mask));
    end
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic send(input int tuples);
    tuples_to_send = tuples;
    @(posedge core_clk);
    wait (tuples_to_send <= 0 && !tin_valid);
    repeat (40) @(posedge core_clk);
  endtask

  // Every tuple accepted before the CONTROL write is acknowledged must leave
  // before DRAIN_DONE is seen. Rows rise with acceptance order.
  task automatic drain();
    logic [31:0] status;
    int          polls;
    int          row_limit;
    draining = 1'b1;
    write_register(ADDRESS_CONTROL, 32'h1);
    row_limit = last_row + 1;
    polls = 0;
    do begin
      register_access(1'b0, ADDRESS_STATUS, '0, status);
      polls++;
    end while (!status[2] && polls < 500);
    if (!status[2]) begin
      fail($sformatf("drain did not end, STATUS %h", status));
    end
    for (int cell_index = 0; cell_index < 256; cell_index++) begin
      for (int entry = 0; entry < expected[cell_index].size(); entry++) begin
        if (int'(expected[cell_index][entry][127:96]) < row_limit) begin
          fail($sformatf("row %0d of cell %0d still held after a drain", expected[cell_index][entry][127:96], cell_index));
        end
      end
    end
    draining = 1'b0;
    write_register(ADDRESS_STATUS, 32'h4);
  endtask

  task automatic check_idle();
    if (held_tuples != 0) begin
      fail($sformatf("%0d tuples still held", held_tuples));
    end
    check_register(ADDRESS_STATUS, 32'h1, 32'hF);
    check_register(ADDRESS_TUPLES, 32'(accepted_count), '1);
    check_register(ADDRESS_LINES, 32'(line_count), '1);
  endtask

  task automatic core_reset(input time offset);
    #(offset);
    core_rst_n = 1'b0;
    reset_time = $time;
    #1;
    if (tin_ready || lout_valid || reg_ack) begin
      fail("handshake output high in a core reset");
    end
    clear_scoreboard();
    reset_model();
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  task automatic check_ready_after_reset();
    int cycles;
    cycles = 0;
    while (!tin_ready && cycles < 20) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles > 8) begin
      fail($sformatf("tin_ready rose %0d cycles after the core reset", cycles));
    end
  endtask

  initial begin
    reset_model();
    clear_scoreboard();
    draining       = 1'b0;
    tuples_to_send = 0;
    #(RESET_LENGTH + 4000);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    check_ready_after_reset();
    if ($isunknown({tin_ready, lout_valid, lout_cell, lout_keep, reg_ack, reg_rdata, scan_out})) begin
      fail("control output unknown after reset");
    end

    // identity and reset values
    check_register(ADDRESS_ID, 32'h5047_0100 + 32'(SPLITTERS), '1);
    check_register(ADDRESS_WIDTHS, 32'h2222, '1);
    check_register(ADDRESS_STATUS, 32'h1, '1);
    check_register(ADDRESS_CONFLICTS, 32'h0, '1);
    check_register(ADDRESS_SPLITTER + 16'h0100 + 16'd8, 32'(reset_splitter(2)), '1);

    // refused widths
    write_register(ADDRESS_WIDTHS, 32'hFFFF_3333);
    check_register(ADDRESS_WIDTHS, 32'h2222, '1);
    check_register(ADDRESS_STATUS, 32'h9, '1);
    write_register(ADDRESS_STATUS, 32'h8);
    write_register(ADDRESS_WIDTHS, 32'h0000_0017);
    check_register(ADDRESS_WIDTHS, 32'h2222, '1);
    check_register(ADDRESS_STATUS, 32'h9, '1);
    write_register(ADDRESS_STATUS, 32'h8);
    check_register(ADDRESS_STATUS, 32'h1, '1);

    // accepted widths and splitters
    write_register(ADDRESS_WIDTHS, 32'h0000_0233);
    widths_model = 16'h0233;
    check_register(ADDRESS_WIDTHS, 32'h0233, '1);
    write_register(ADDRESS_SPLITTER + 16'h0200 + 16'd40, 32'hAB12_3456);
    splitter[2][10] = 24'h123456;
    check_register(ADDRESS_SPLITTER + 16'h0200 + 16'd40, 32'h0012_3456, '1);
    write_register(ADDRESS_SPLITTER + 16'h0100 + 16'd4, 32'h0010_0000);
    splitter[1][1] = 24'h100000;
    write_register(ADDRESS_SPLITTER + 16'h0000 + 16'd0, 32'h0090_0000);
    splitter[0][0] = 24'h900000;
    write_register(ADDRESS_SPLITTER + 16'd252, 32'h00FF_FFFF);
    check_register(ADDRESS_SPLITTER + 16'd252, 32'h0, '1);

    // traffic, a drain racing it, then a drain of what is left
    send(320);
    few_cells = 1'b1;
    send(320);
    few_cells = 1'b0;
    lout_percent  = 60;
    valid_percent = 70;
    fork
      send(400);
      begin
        repeat (60) @(posedge core_clk);
        drain();
      end
    join
    drain();
    check_idle();

    // a drain of one tuple must wait for the line to leave the pins
    lout_percent  = 0;
    valid_percent = 100;
    single_tuple = 1'b1;
    send(1);
    single_tuple = 1'b0;
    fork
      drain();
      begin
        repeat (2000) @(posedge core_clk);
        lout_percent = 100;
      end
    join
    check_idle();

    // a write cut by a core reset is carried out after it, and one
    // acknowledged before the reset is cleared by it
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] value;
      value = (offset % 2 == 0) ? 32'h1133 : 32'h0233;
      fork
        write_register(ADDRESS_WIDTHS, value);
        core_reset(offset * 1100);
      join
      check_register(ADDRESS_WIDTHS, (acknowledge_time < reset_time) ? 32'h2222 : value, '1);
    end
    check_register(ADDRESS_SPLITTER + 16'h0200 + 16'd40, 32'(reset_splitter(10)), '1);
    write_register(ADDRESS_WIDTHS, 32'h2222);
    widths_model = 16'h2222;

    // a register port reset drops a request, and tuples keep flowing
    fork
      send(400);
      for (int offset = 0; offset < 10; offset++) begin
        @(posedge cfg_clk);
        reg_write <= 1'b1;
        reg_addr  <= ADDRESS_STATUS;
        reg_wdata <= '0;
        reg_req   <= 1'b1;
        #(offset * 3000 + 100);
        cfg_rst_n = 1'b0;
        #1;
        if (reg_ack) begin
          fail("reg_ack high in a register port reset");
        end
        reg_req = 1'b0;
        #(RESET_LENGTH);
        cfg_rst_n = 1'b1;
        check_register(ADDRESS_ID, 32'h5047_0100 + 32'(SPLITTERS), '1);
      end
    join
    drain();
    check_idle();

    // an acknowledged write is cleared by a core reset that follows it
    for (int offset = 0; offset < 12; offset++) begin
      write_register(ADDRESS_WIDTHS, 32'h1133);
      fork
        core_reset(offset * 700);
        check_register(ADDRESS_WIDTHS, 32'h2222, '1);
      join
    end
    widths_model = 16'h2222;

    // a core reset in mid-traffic drops every tuple
    lout_percent  = 80;
    valid_percent = 90;
    fork
      send(2000);
      begin
        core_reset(120 * CORE_PERIOD);
        tuples_to_send = 0;
        check_ready_after_reset();
      end
    join
    check_register(ADDRESS_WIDTHS, 32'h2222, '1);
    send(160);
    drain();
    check_idle();

    if (errors == 0) begin
      $display("smoke: %0d tuples and %0d lines in the last job", accepted_count, line_count);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
