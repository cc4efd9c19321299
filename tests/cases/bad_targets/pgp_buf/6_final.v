// ============================================================================
// 6_final.v : buffer partition of one buffer
// ============================================================================

module pgp_buf (core_clk);
 input core_clk;

 BUFx2_ASAP7_75t_R clock_buffer (.A(core_clk));
endmodule
