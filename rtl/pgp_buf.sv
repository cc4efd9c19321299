// ============================================================================
// pgp_buf.sv : buffer partition top
// ============================================================================

module pgp_buf
  import pgp_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [BUF_CHAINS-1:0]         scan_in,
  output logic [BUF_CHAINS-1:0]         scan_out,

  // lanes
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES*TUPLE_BITS-1:0]   lane_tuple,
  input  logic [LANES*CELL_BITS-1:0]    lane_cell,
  output logic [LANES-1:0]              lane_credit,

  // line output
  output logic                          line_valid,
  input  logic                          line_ready,
  output logic [LINE_BITS-1:0]          line_data,
  output logic [CELL_BITS-1:0]          line_cell,
  output logic [LANES-1:0]              line_keep,

  // control and status
  input  logic                          ctl_drain,
  output logic                          sts_draining,
  output logic                          sts_empty,
  output logic [31:0]                   sts_lost
);

  localparam int LANE_BITS = $clog2(LANES);

  assign scan_out = '0;

  // ==========================================================================
  // Lane FIFOs
  // ==========================================================================

  logic [LANES-1:0]                 head_valid;
  logic [LANES-1:0][CELL_BITS-1:0]  head_cell;
  logic [LANES-1:0][BANKS-1:0]      head_bank_select;
  logic [LANES-1:0][ROWS-1:0]       head_row_select;
  logic [LANES-1:0][CELL_BITS-1:0]  next_cell_on_pop;
  logic [LANES-1:0][CELL_BITS-1:0]  next_cell_on_hold;
  logic [LANES-1:0]                 pop;
  logic [LANES-1:0][TUPLE_BITS-1:0] popped_tuple;
  logic [LANES-1:0]                 lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pgp_lane_fifo u_fifo (
      .core_clk          (core_clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .lane_valid        (lane_valid[lane]),
      .lane_tuple        (lane_tuple[lane*TUPLE_BITS +: TUPLE_BITS]),
      .lane_cell         (lane_cell[lane*CELL_BITS +: CELL_BITS]),
      .lane_credit       (lane_credit[lane]),
      .head_valid        (head_valid[lane]),
      .head_cell         (head_cell[lane]),
      .head_bank_select  (head_bank_select[lane]),
      .head_row_select   (head_row_select[lane]),
      .next_cell_on_pop  (next_cell_on_pop[lane]),
      .next_cell_on_hold (next_cell_on_hold[lane]),
      .pop               (pop[lane]),
      .popped_tuple      (popped_tuple[lane]),
      .idle              (lane_idle[lane])
    );
  end

  // ==========================================================================
  // Allocator
  // ==========================================================================

  logic [BANKS-1:0]                 command_valid;
  logic [BANKS-1:0]                 command_write;
  logic [BANKS-1:0][LANE_BITS-1:0]  command_lane;
  logic [BANKS-1:0][CELL_BITS-1:0]  command_address;
  logic [BANKS-1:0]                 command_last;
  logic [BANKS-1:0][LANES-1:0]      command_keep;
  logic [BANKS-1:0]                 line_taken;
  logic                             lines_idle;

  pgp_allocator u_allocator (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .head_valid        (head_valid),
    .head_cell         (head_cell),
    .head_bank_select  (head_bank_select),
    .head_row_select   (head_row_select),
    .next_cell_on_pop  (next_cell_on_pop),
    .next_cell_on_hold (next_cell_on_hold),
    .pop               (pop),
    .lanes_idle        (&lane_idle),
    .command_valid     (command_valid),
    .command_write     (command_write),
    .command_lane      (command_lane),
    .command_address   (command_address),
    .command_last      (command_last),
    .command_keep      (command_keep),
    .line_taken        (line_taken),
    .lines_idle        (lines_idle),
    .ctl_drain         (ctl_drain),
    .sts_draining      (sts_draining),
    .sts_empty         (sts_empty),
    .sts_lost          (sts_lost)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [BANKS-1:0]                 line_done;
  logic [BANKS-1:0][LINE_BITS-1:0]  stage_data;
  logic [BANKS-1:0][CELL_BITS-1:0]  stage_cell;
  logic [BANKS-1:0][LANES-1:0]      stage_keep;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pgp_bank #(
      .BANK (bank)
    ) u_bank (
      .core_clk        (core_clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .command_valid   (command_valid[bank]),
      .command_write   (command_write[bank]),
      .command_lane    (command_lane[bank]),
      .command_address (command_address[bank]),
      .command_last    (command_last[bank]),
      .command_keep    (command_keep[bank]),
      .lane_data       (popped_tuple),
      .line_done       (line_done[bank]),
      .line_data       (stage_data[bank]),
      .line_cell       (stage_cell[bank]),
      .line_keep       (stage_keep[bank])
    );
  end

  // ==========================================================================
  // Line picker
  // ==========================================================================

  pgp_line_picker u_picker (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .line_done  (line_done),
    .stage_data (stage_data),
    .stage_cell (stage_cell),
    .stage_keep (stage_keep),
    .line_taken (line_taken),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_cell  (line_cell),
    .line_keep  (line_keep),
    .idle       (lines_idle)
  );

endmodule
