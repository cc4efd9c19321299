// ============================================================================
// pgp_reset_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module pgp_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;

  // These are the only flops with an asynchronous reset. Assertion reaches
  // rst_sync_n at once, and release takes two edges of clk.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      rst_sync_n  <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      rst_sync_n  <= first_stage;
    end
  end

endmodule
