// ============================================================================
// pgp_bank.sv : bank command registers, SRAM and line staging
// ============================================================================

module pgp_bank
  import pgp_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                              core_clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // command from the allocator
  input  logic                              command_valid,
  input  logic                              command_write,
  input  logic [$clog2(LANES)-1:0]          command_lane,
  input  logic [CELL_BITS-1:0]              command_address,
  input  logic                              command_last,
  input  logic [LANES-1:0]                  command_keep,

  // popped tuples of all lanes
  input  logic [LANES-1:0][TUPLE_BITS-1:0]  lane_data,

  // staged line
  output logic                              line_done,
  output logic [LINE_BITS-1:0]              line_data,
  output logic [CELL_BITS-1:0]              line_cell,
  output logic [LANES-1:0]                  line_keep
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ROW_BITS  = $clog2(ROWS);
  localparam int WORDS     = LINE_BITS / TUPLE_BITS;
  localparam int WORD_BITS = $clog2(WORDS);

  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  // ==========================================================================
  // Command and crossbar registers
  // ==========================================================================

  logic                  ram_enable_q;
  logic                  ram_write_q;
  logic [CELL_BITS-1:0]  ram_address_q;
  logic [TUPLE_BITS-1:0] ram_write_data_q;
  logic                  read_last_q;
  logic [LANES-1:0]      read_keep_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      ram_enable_q     <= 1'b0;
      ram_write_q      <= 1'b0;
      ram_address_q    <= '0;
      ram_write_data_q <= '0;
      read_last_q      <= 1'b0;
      read_keep_q      <= '0;
    end else begin
      ram_enable_q     <= command_valid;
      ram_write_q      <= command_write;
      ram_address_q    <= command_address;
      ram_write_data_q <= lane_data[command_lane];
      read_last_q      <= command_last;
      read_keep_q      <= command_keep;
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic [TUPLE_BITS-1:0] read_data;

  pgp_sram_256x128 u_sram (
    .clk        (core_clk),
    .enable     (ram_enable_q),
    .write      (ram_write_q),
    .address    (ram_address_q),
    .write_data (ram_write_data_q),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  // read_data holds the word for this one cycle only.
  logic                 return_valid_q;
  logic [WORD_BITS-1:0] return_word_q;
  logic [ROW_BITS-1:0]  return_row_q;
  logic                 return_last_q;
  logic [LANES-1:0]     return_keep_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      return_valid_q <= 1'b0;
      return_word_q  <= '0;
      return_row_q   <= '0;
      return_last_q  <= 1'b0;
      return_keep_q  <= '0;
    end else begin
      return_valid_q <= ram_enable_q && !ram_write_q;
      return_word_q  <= ram_address_q[WORD_BITS-1:0];
      return_row_q   <= ram_address_q[CELL_BITS-1:CELL_BITS-ROW_BITS];
      return_last_q  <= read_last_q;
      return_keep_q  <= read_keep_q;
    end
  end

  assign line_done = return_valid_q && return_last_q;

  // ==========================================================================
  // Line staging
  // ==========================================================================

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic                  load;
    logic                  word_clk;
    logic [TUPLE_BITS-1:0] stage_q;

    assign load = (return_valid_q && return_word_q == WORD_BITS'(word)) || !reset_n_q;

    pgp_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!reset_n_q) begin
        stage_q <= '0;
      end else begin
        stage_q <= read_data;
      end
    end

    assign line_data[word*TUPLE_BITS +: TUPLE_BITS] = stage_q;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      line_cell <= '0;
      line_keep <= '0;
    end else if (line_done) begin
      line_cell <= {return_row_q, BANK_BITS'(BANK)};
      line_keep <= return_keep_q;
    end
  end

endmodule
