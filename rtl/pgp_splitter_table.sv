// ============================================================================
// pgp_splitter_table.sv : splitter registers with gated writes
// ============================================================================

module pgp_splitter_table
  import pgp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          spl_write,
  input  logic [INDEX_BITS-1:0]         spl_addr,
  input  logic [KEY_BITS-1:0]           spl_wdata,
  output logic [KEY_BITS-1:0]           spl_rdata,
  output logic [SPLITTERS*KEY_BITS-1:0] splitters
);

  localparam int ADDRESSES = 2 ** INDEX_BITS;

  // ==========================================================================
  // Access registers
  // ==========================================================================

  logic                  write_q;
  logic [INDEX_BITS-1:0] address_q;
  logic [KEY_BITS-1:0]   write_data_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_q      <= 1'b0;
      address_q    <= '0;
      write_data_q <= '0;
    end else begin
      write_q      <= spl_write;
      address_q    <= spl_addr;
      write_data_q <= spl_wdata;
    end
  end

  // ==========================================================================
  // Splitter registers
  // ==========================================================================

  logic [ADDRESSES-1:0][KEY_BITS-1:0] readable;

  for (genvar n = 0; n < SPLITTERS; n++) begin : g_splitter
    localparam int LEVEL    = $clog2(n + 2) - 1;
    localparam int POSITION = n + 1 - 2 ** LEVEL;
    localparam logic [KEY_BITS-1:0] RESET_VALUE = KEY_BITS'((2 * POSITION + 1) * 2 ** (KEY_BITS - 1 - LEVEL));

    logic                enable;
    logic                gated_clk;
    logic [KEY_BITS-1:0] splitter;

    // The gate is held open during reset, because the reset is synchronous.
    assign enable = !reset_n || (write_q && address_q == INDEX_BITS'(n));

    pgp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        splitter <= RESET_VALUE;
      end else begin
        splitter <= write_data_q;
      end
    end

    assign splitters[n*KEY_BITS +: KEY_BITS] = splitter;
    assign readable[n]                       = splitter;
  end

  // ==========================================================================
  // Read-back
  // ==========================================================================

  // indices that are not stored
  for (genvar n = SPLITTERS; n < ADDRESSES; n++) begin : g_empty
    assign readable[n] = '0;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      spl_rdata <= '0;
    end else begin
      spl_rdata <= readable[address_q];
    end
  end

endmodule
