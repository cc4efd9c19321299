// ============================================================================
// pgp_top.sv : slice top level, reset tree and port gating
// ============================================================================

module pgp_top
  import pgp_pkg::*;
(
  // clocks and resets
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,

  // tuple input stream
  input  logic                  tin_valid,
  output logic                  tin_ready,
  input  logic [LINE_BITS-1:0]  tin_data,
  input  logic [LANES-1:0]      tin_keep,

  // line output stream
  output logic                  lout_valid,
  input  logic                  lout_ready,
  output logic [LINE_BITS-1:0]  lout_data,
  output logic [CELL_BITS-1:0]  lout_cell,
  output logic [LANES-1:0]      lout_keep,

  // register port
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // scan
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int UNIT_INPUT     = 0;
  localparam int UNIT_DELAY     = 1;
  localparam int UNIT_JOIN      = 2;
  localparam int UNIT_OUTPUT    = 3;
  localparam int UNIT_REGISTERS = 4;
  localparam int UNITS          = 5;

  logic [DIMS-1:0]  dim_rst_n;
  logic             buf_rst_n;
  logic [UNITS-1:0] unit_reset_n;
  logic             port_reset_n;
  logic             port_core_running;
  logic             handshake_reset_n;
  logic             port_reset_sync_n;
  logic             port_core_sync_n;
  logic             handshake_sync_n;

  pgp_reset_tree #(
    .UNITS (UNITS)
  ) u_reset_tree (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .dim_rst_n    (dim_rst_n),
    .buf_rst_n    (buf_rst_n),
    .unit_reset_n (unit_reset_n)
  );

  pgp_reset_sync u_port_reset_sync (
    .clk         (cfg_clk),
    .rst_async_n (cfg_rst_n),
    .rst_sync_n  (port_reset_sync_n)
  );

  // The port side sees every core reset, however short, because assertion
  // passes this synchronizer at once.
  pgp_reset_sync u_port_core_reset_sync (
    .clk         (cfg_clk),
    .rst_async_n (core_rst_n),
    .rst_sync_n  (port_core_sync_n)
  );

  pgp_reset_sync u_handshake_reset_sync (
    .clk         (core_clk),
    .rst_async_n (cfg_rst_n),
    .rst_sync_n  (handshake_sync_n)
  );

  // A synchronizer's output falls at once with its pin. The handshake's
  // flops keep state across the resets that they read, so each of these
  // reaches them through one register of their own clock, and every flop
  // sees one value of it at each edge. The port side's reset also comes a
  // cfg_clk edge after cfg_rst_n falls, so the core side is in reset before
  // the request fields clear.
  always_ff @(posedge cfg_clk) begin
    port_reset_n      <= port_reset_sync_n;
    port_core_running <= port_core_sync_n;
  end

  always_ff @(posedge core_clk) begin
    handshake_reset_n <= handshake_sync_n;
  end

  // ==========================================================================
  // Tuple input
  // ==========================================================================

  logic                 input_ready;
  logic [LANES-1:0]     input_valid;
  logic [LINE_BITS-1:0] input_tuple;
  logic [LANES-1:0]     lane_credit;
  logic                 hold_input;
  logic [2:0]           accepted_tuples;
  logic                 credits_full;
  logic                 credits_home;

  pgp_tuple_input u_tuple_input (
    .core_clk        (core_clk),
    .reset_n         (unit_reset_n[UNIT_INPUT]),
    .tin_valid       (tin_valid),
    .tin_ready       (input_ready),
    .tin_data        (tin_data),
    .tin_keep        (tin_keep),
    .lane_valid      (input_valid),
    .lane_tuple      (input_tuple),
    .lane_credit     (lane_credit),
    .hold            (hold_input),
    .accepted_tuples (accepted_tuples),
    .credits_full    (credits_full),
    .credits_home    (credits_home)
  );

  // Timed as an asynchronous path from the reset pin.
  assign tin_ready = input_ready && core_rst_n;

  // ==========================================================================
  // Dimension partitions
  // ==========================================================================

  logic [DIMS-1:0]                  spl_write;
  logic [INDEX_BITS-1:0]            spl_addr;
  logic [KEY_BITS-1:0]              spl_wdata;
  logic [DIMS*KEY_BITS-1:0]         spl_rdata;
  logic [DIMS*LANES-1:0]            res_valid;
  logic [DIMS*LANES*KEY_BITS-1:0]   res_key;
  logic [DIMS*LANES*INDEX_BITS-1:0] res_index;
  logic [DIMS*DIM_CHAINS-1:0]       dim_scan_out;

  logic [DIMS-1:0][LANES*KEY_BITS-1:0] key_in;

  for (genvar dim = 0; dim < DIMS; dim++) begin : g_key
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign key_in[dim][KEY_BITS*lane +: KEY_BITS] = input_tuple[TUPLE_BITS*lane + KEY_BITS*dim +: KEY_BITS];
    end
  end

  pgp_dim u_dim0 (
    .core_clk  (core_clk),
    .rst_n     (dim_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DIM_CHAINS*0 +: DIM_CHAINS]),
    .scan_out  (dim_scan_out[DIM_CHAINS*0 +: DIM_CHAINS]),
    .key_valid (input_valid),
    .key_in    (key_in[0]),
    .res_valid (res_valid[LANES*0 +: LANES]),
    .res_key   (res_key[LANES*KEY_BITS*0 +: LANES*KEY_BITS]),
    .res_index (res_index[LANES*INDEX_BITS*0 +: LANES*INDEX_BITS]),
    .spl_write (spl_write[0]),
    .spl_addr  (spl_addr),
    .spl_wdata (spl_wdata),
    .spl_rdata (spl_rdata[KEY_BITS*0 +: KEY_BITS])
  );

  pgp_dim u_dim1 (
    .core_clk  (core_clk),
    .rst_n     (dim_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DIM_CHAINS*1 +: DIM_CHAINS]),
    .scan_out  (dim_scan_out[DIM_CHAINS*1 +: DIM_CHAINS]),
    .key_valid (input_valid),
    .key_in    (key_in[1]),
    .res_valid (res_valid[LANES*1 +: LANES]),
    .res_key   (res_key[LANES*KEY_BITS*1 +: LANES*KEY_BITS]),
    .res_index (res_index[LANES*INDEX_BITS*1 +: LANES*INDEX_BITS]),
    .spl_write (spl_write[1]),
    .spl_addr  (spl_addr),
    .spl_wdata (spl_wdata),
    .spl_rdata (spl_rdata[KEY_BITS*1 +: KEY_BITS])
  );

  pgp_dim u_dim2 (
    .core_clk  (core_clk),
    .rst_n     (dim_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DIM_CHAINS*2 +: DIM_CHAINS]),
    .scan_out  (dim_scan_out[DIM_CHAINS*2 +: DIM_CHAINS]),
    .key_valid (input_valid),
    .key_in    (key_in[2]),
    .res_valid (res_valid[LANES*2 +: LANES]),
    .res_key   (res_key[LANES*KEY_BITS*2 +: LANES*KEY_BITS]),
    .res_index (res_index[LANES*INDEX_BITS*2 +: LANES*INDEX_BITS]),
    .spl_write (spl_write[2]),
    .spl_addr  (spl_addr),
    .spl_wdata (spl_wdata),
    .spl_rdata (spl_rdata[KEY_BITS*2 +: KEY_BITS])
  );

  pgp_dim u_dim3 (
    .core_clk  (core_clk),
    .rst_n     (dim_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[DIM_CHAINS*3 +: DIM_CHAINS]),
    .scan_out  (dim_scan_out[DIM_CHAINS*3 +: DIM_CHAINS]),
    .key_valid (input_valid),
    .key_in    (key_in[3]),
    .res_valid (res_valid[LANES*3 +: LANES]),
    .res_key   (res_key[LANES*KEY_BITS*3 +: LANES*KEY_BITS]),
    .res_index (res_index[LANES*INDEX_BITS*3 +: LANES*INDEX_BITS]),
    .spl_write (spl_write[3]),
    .spl_addr  (spl_addr),
    .spl_wdata (spl_wdata),
    .spl_rdata (spl_rdata[KEY_BITS*3 +: KEY_BITS])
  );

  // ==========================================================================
  // Row-ID delay and cell join
  // ==========================================================================

  logic [LANES*ROWID_BITS-1:0] input_rowid;
  logic [LANES-1:0]            delayed_valid;
  logic [LANES*ROWID_BITS-1:0] delayed_rowid;
  logic                        delay_busy;
  logic                        join_busy;
  logic [LANES-1:0]            lane_valid;
  logic [LANES*TUPLE_BITS-1:0] lane_tuple;
  logic [LANES*CELL_BITS-1:0]  lane_cell;
  logic [DIMS*4-1:0]           widths;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rowid
    assign input_rowid[ROWID_BITS*lane +: ROWID_BITS] = input_tuple[TUPLE_BITS*lane + TUPLE_BITS - ROWID_BITS +: ROWID_BITS];
  end

  pgp_rowid_delay u_rowid_delay (
    .core_clk  (core_clk),
    .reset_n   (unit_reset_n[UNIT_DELAY]),
    .valid_in  (input_valid),
    .rowid_in  (input_rowid),
    .valid_out (delayed_valid),
    .rowid_out (delayed_rowid),
    .busy      (delay_busy)
  );

  pgp_cell_join u_cell_join (
    .core_clk   (core_clk),
    .reset_n    (unit_reset_n[UNIT_JOIN]),
    .res_valid  (delayed_valid),
    .res_key    (res_key),
    .res_index  (res_index),
    .res_rowid  (delayed_rowid),
    .widths     (widths),
    .lane_valid (lane_valid),
    .lane_tuple (lane_tuple),
    .lane_cell  (lane_cell),
    .busy       (join_busy)
  );

  // The row-ID delay and the search must agree in every cycle. The pin term
  // keeps the check off until the reset tree has been cleared once.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && unit_reset_n[UNIT_DELAY]) begin
      for (int dim = 0; dim < DIMS; dim++) begin
        assert (res_valid[LANES*dim +: LANES] == delayed_valid);
      end
    end
  end

  // ==========================================================================
  // Buffer partition
  // ==========================================================================

  logic                  line_valid;
  logic                  line_ready;
  logic [LINE_BITS-1:0]  line_data;
  logic [CELL_BITS-1:0]  line_cell;
  logic [LANES-1:0]      line_keep;
  logic                  ctl_drain;
  logic                  sts_draining;
  logic                  sts_empty;
  logic [31:0]           sts_lost;
  logic [BUF_CHAINS-1:0] buf_scan_out;

  pgp_buf u_buf (
    .core_clk     (core_clk),
    .rst_n        (buf_rst_n),
    .scan_en      (scan_en),
    .scan_in      (scan_in[TOP_CHAINS-BUF_CHAINS +: BUF_CHAINS]),
    .scan_out     (buf_scan_out),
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
  // Line output
  // ==========================================================================

  logic output_valid;
  logic line_sent;
  logic output_empty;

  pgp_line_output u_line_output (
    .core_clk   (core_clk),
    .reset_n    (unit_reset_n[UNIT_OUTPUT]),
    .line_valid (line_valid),
    .line_ready (line_ready),
    .line_data  (line_data),
    .line_cell  (line_cell),
    .line_keep  (line_keep),
    .lout_valid (output_valid),
    .lout_ready (lout_ready),
    .lout_data  (lout_data),
    .lout_cell  (lout_cell),
    .lout_keep  (lout_keep),
    .line_sent  (line_sent),
    .empty      (output_empty)
  );

  // Timed as an asynchronous path from the reset pin.
  assign lout_valid = output_valid && core_rst_n;

  // ==========================================================================
  // Register port
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] acknowledge_rdata;
  logic        port_ack;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  pgp_ctrl_port u_ctrl_port (
    .cfg_clk           (cfg_clk),
    .reset_n           (port_reset_n),
    .core_running      (port_core_running),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (port_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata)
  );

  // Timed as an asynchronous path from both reset pins.
  assign reg_ack = port_ack && cfg_rst_n && core_rst_n;

  pgp_ctrl_core u_ctrl_core (
    .core_clk          (core_clk),
    .reset_n           (handshake_reset_n),
    .core_ready        (unit_reset_n[UNIT_REGISTERS]),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .acknowledge_rdata (acknowledge_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata)
  );

  pgp_reg_block u_reg_block (
    .core_clk        (core_clk),
    .reset_n         (unit_reset_n[UNIT_REGISTERS]),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .spl_write       (spl_write),
    .spl_addr        (spl_addr),
    .spl_wdata       (spl_wdata),
    .spl_rdata       (spl_rdata),
    .widths          (widths),
    .accepted_tuples (accepted_tuples),
    .credits_full    (credits_full),
    .credits_home    (credits_home),
    .pipeline_busy   (delay_busy || join_busy),
    .hold_input      (hold_input),
    .ctl_drain       (ctl_drain),
    .sts_draining    (sts_draining),
    .sts_empty       (sts_empty),
    .sts_lost        (sts_lost),
    .line_sent       (line_sent),
    .output_empty    (output_empty)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Partition chains are read by nothing here, because the chains are
  // stitched in layout. The partitions' scan inputs take nominal slices
  // of the ports until then, the buffer's overlapping the last dimension's.
  assign scan_out = '0;

endmodule
