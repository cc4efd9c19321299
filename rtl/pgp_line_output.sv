// ============================================================================
// pgp_line_output.sv : two-entry skid buffer at the lout_ pins
// ============================================================================

module pgp_line_output
  import pgp_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 reset_n,

  // buffer partition
  input  logic                 line_valid,
  output logic                 line_ready,
  input  logic [LINE_BITS-1:0] line_data,
  input  logic [CELL_BITS-1:0] line_cell,
  input  logic [LANES-1:0]     line_keep,

  // line output stream
  output logic                 lout_valid,
  input  logic                 lout_ready,
  output logic [LINE_BITS-1:0] lout_data,
  output logic [CELL_BITS-1:0] lout_cell,
  output logic [LANES-1:0]     lout_keep,

  // register block
  output logic                 line_sent,
  output logic                 empty
);

  // ==========================================================================
  // Control
  // ==========================================================================

  // line_ready is registered, so it is high exactly while the skid entry is
  // free. A line offered at that edge always has a place, whatever
  // lout_ready does in the same cycle.
  logic skid_valid;
  logic incoming;
  logic outgoing;
  logic output_free;
  logic output_valid_next;
  logic skid_valid_next;

  assign incoming    = line_valid && line_ready;
  assign outgoing    = lout_valid && lout_ready;
  assign output_free = !lout_valid || lout_ready;

  always_comb begin
    output_valid_next = lout_valid;
    skid_valid_next   = skid_valid;
    if (output_free) begin
      output_valid_next = skid_valid || incoming;
      skid_valid_next   = 1'b0;
    end else if (incoming) begin
      skid_valid_next   = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lout_valid <= 1'b0;
      skid_valid <= 1'b0;
      line_ready <= 1'b0;
      line_sent  <= 1'b0;
      empty      <= 1'b1;
    end else begin
      lout_valid <= output_valid_next;
      skid_valid <= skid_valid_next;
      line_ready <= !skid_valid_next;
      line_sent  <= outgoing;
      empty      <= !output_valid_next && !skid_valid_next;
    end
  end

  // ==========================================================================
  // Line registers
  // ==========================================================================

  logic [LINE_BITS-1:0] skid_data;
  logic [CELL_BITS-1:0] skid_cell;
  logic [LANES-1:0]     skid_keep;

  // The data carries no reset, because lout_valid qualifies it. Cell and keep
  // are cleared so that no control pin is unknown after reset.
  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid_data <= line_data;
    end
    if (output_free) begin
      lout_data <= skid_valid ? skid_data : line_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      skid_cell <= '0;
      skid_keep <= '0;
      lout_cell <= '0;
      lout_keep <= '0;
    end else begin
      if (!skid_valid) begin
        skid_cell <= line_cell;
        skid_keep <= line_keep;
      end
      if (output_free) begin
        lout_cell <= skid_valid ? skid_cell : line_cell;
        lout_keep <= skid_valid ? skid_keep : line_keep;
      end
    end
  end

endmodule
