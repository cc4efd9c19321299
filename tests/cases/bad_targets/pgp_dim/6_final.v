// ============================================================================
// 6_final.v : dimension partition of two registers, mostly SLVT
// ============================================================================

module pgp_dim (core_clk,
    key_in,
    key_valid,
    res_index,
    res_key,
    res_valid);
 input core_clk;
 input key_in;
 input key_valid;
 output res_index;
 output res_key;
 output res_valid;

 wire stage1;
 wire stage2;
 wire stage2_n;

 SDFHx1_ASAP7_75t_R \key_q[0]  (.CLK(core_clk),
    .D(key_in),
    .QN(stage1),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_SL \key_q[1]  (.CLK(core_clk),
    .D(stage1),
    .QN(stage2),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_SL index_inverter (.A(stage2),
    .Y(stage2_n));
 FILLER_ASAP7_75t_R FILLER_0_0 ();

 assign res_index = stage2_n;
 assign res_key = stage2;
 assign res_valid = key_valid;
endmodule
