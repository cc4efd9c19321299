// ============================================================================
// 6_final.v : top of one SLVT buffer
// ============================================================================

module pgp_top (core_clk);
 input core_clk;

 BUFx2_ASAP7_75t_SL clock_buffer (.A(core_clk));
endmodule
