// ============================================================================
// pgp_xreset_tb.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module pgp_xreset_tb;

  localparam real CORE_PERIOD  = 0.888;
  localparam real CFG_PERIOD   = 4.0;
  localparam real RESET_NS     = 20.0;
  localparam int  IDLE_CYCLES  = 40;
  localparam int  TRAFFIC_BEATS = 4;
  localparam int  DRAIN_CYCLES = 200;

  logic         core_clk = 1'b0;
  logic         cfg_clk  = 1'b0;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         tin_valid;
  wire          tin_ready;
  logic [511:0] tin_data;
  logic [3:0]   tin_keep;
  wire          lout_valid;
  logic         lout_ready;
  wire  [511:0] lout_data;
  wire  [7:0]   lout_cell;
  wire  [3:0]   lout_keep;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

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
  // Clocks
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // cfg_clk is offset so that its edges never meet core_clk's
  initial begin
    #0.31;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int  core_samples;
  int  cfg_samples;
  int  unknowns;
  int  lines;
  int  acknowledges;
  bit  checking;

  task automatic report_unknown(string name, logic [511:0] value);
    unknowns++;
    if (unknowns <= 20) begin
      $display("XRESET UNKNOWN %s at %0.3f ns", name, $realtime);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(tin_ready)) report_unknown("tin_ready", tin_ready);
      if ($isunknown(lout_valid)) report_unknown("lout_valid", lout_valid);
      if (lout_valid === 1'b1) begin
        if ($isunknown(lout_cell)) report_unknown("lout_cell", lout_cell);
        if ($isunknown(lout_keep)) report_unknown("lout_keep", lout_keep);
        if (lout_ready) lines++;
      end
    end
  end

  always @(posedge cfg_clk) begin
    if (checking) begin
      cfg_samples++;
      if ($isunknown(reg_ack)) report_unknown("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report_unknown("reg_rdata", reg_rdata);
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic register_read(logic [15:0] address);
    @(negedge cfg_clk);
    reg_addr  = address;
    reg_write = 1'b0;
    reg_req   = 1'b1;
    for (int cycle = 0; cycle < 64 && reg_ack !== 1'b1; cycle++) @(negedge cfg_clk);
    if (reg_ack === 1'b1) acknowledges++;
    reg_req = 1'b0;
    for (int cycle = 0; cycle < 64 && reg_ack !== 1'b0; cycle++) @(negedge cfg_clk);
  endtask

  initial begin
    core_rst_n = 1'b0;
    cfg_rst_n  = 1'b0;
    tin_valid  = 1'b0;
    tin_data   = '0;
    tin_keep   = '0;
    lout_ready = 1'b1;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_en    = 1'b0;
    scan_in    = '0;

    // outputs follow the reset pins at once, so checks start in reset
    #2.0;
    checking = 1'b1;
    #(RESET_NS - 2.0);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_rst_n  = 1'b1;
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // STATUS, then two full lines of cell 0 from all-zero keys
    register_read(16'h000C);
    for (int cycle = 0, beat = 0; beat < TRAFFIC_BEATS && cycle < DRAIN_CYCLES; cycle++) begin
      tin_valid = 1'b1;
      tin_keep  = 4'b1111;
      @(posedge core_clk);
      if (tin_ready === 1'b1) beat++;
      @(negedge core_clk);
    end
    tin_valid = 1'b0;
    tin_keep  = '0;
    repeat (DRAIN_CYCLES) @(negedge core_clk);

    $display("XRESET samples core %0d cfg %0d, lines %0d, acknowledges %0d, unknowns %0d",
             core_samples, cfg_samples, lines, acknowledges, unknowns);
    if (unknowns == 0 && lines > 0 && acknowledges > 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("XRESET FAIL watchdog");
    $finish;
  end

endmodule
