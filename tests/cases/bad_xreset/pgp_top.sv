// ============================================================================
// pgp_top.sv : top stand-in whose tin_ready has no reset
// ============================================================================

module pgp_top (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,
  input  logic         tin_valid,
  output logic         tin_ready,
  input  logic [511:0] tin_data,
  input  logic [3:0]   tin_keep,
  output logic         lout_valid,
  input  logic         lout_ready,
  output logic [511:0] lout_data,
  output logic [7:0]   lout_cell,
  output logic [3:0]   lout_keep,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ready holds its own value, so it never leaves X
  always_ff @(posedge core_clk) begin
    tin_ready <= tin_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lout_valid <= 1'b0;
    end else begin
      lout_valid <= tin_valid;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign lout_data = tin_data;
  assign lout_cell = 8'd0;
  assign lout_keep = tin_keep;
  assign reg_rdata = reg_wdata;
  assign scan_out  = scan_in;

endmodule
