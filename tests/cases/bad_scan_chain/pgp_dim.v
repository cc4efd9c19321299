// ============================================================================
// pgp_dim.v : partition netlist with a cut and mixed chain
// ============================================================================

module pgp_dim (core_clk,
    cfg_clk,
    scan_en,
    scan_in,
    scan_out);
 input core_clk;
 input cfg_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire q5_buf;
 wire d0;

 // chain 0: a cfg_clk flop among core_clk ones, ending on a first stage
 SDFHx1_ASAP7_75t_R \u_lane.stage[0]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(q0),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_port.stage[1]$_DFF_P_  (.CLK(cfg_clk),
    .D(1'b0),
    .QN(q1),
    .SE(scan_en),
    .SI(q0));
 SDFHx1_ASAP7_75t_R \u_sync.first_stage$_DFF_P_  (.CLK(core_clk),
    .D(d0),
    .QN(q2),
    .SE(scan_en),
    .SI(q1));
 INVx1_ASAP7_75t_R data_inverter (.A(scan_en),
    .Y(d0));

 // chain 1: the middle flop shifts a constant
 SDFHx1_ASAP7_75t_R \u_table.splitter[0]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(q3),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_table.splitter[1]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(q4),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_R \u_table.splitter[2]$_DFF_P_  (.CLK(core_clk),
    .D(1'b0),
    .QN(q5),
    .SE(scan_en),
    .SI(q4));
 BUFx2_ASAP7_75t_R output_buffer (.A(q5),
    .Y(q5_buf));

 assign scan_out[0] = q2;
 assign scan_out[1] = q5_buf;
endmodule
