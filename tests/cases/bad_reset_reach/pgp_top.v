// Bad reset reach case: a synchronizer output in a register's next state
module pgp_top(core_clk, cfg_clk, core_rst_n, reg_req, state_q, stage_q, other_q);
  input core_clk;
  input cfg_clk;
  input core_rst_n;
  input reg_req;
  output state_q;
  output stage_q;
  output other_q;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  TIEHIx1_ASAP7_75t_R _tie_ (
    .H(_06_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_port_core_reset_sync.first_stage$_DFF_PN0_  (
    .QN(_01_),
    .CLK(cfg_clk),
    .D(_06_),
    .RESETN(core_rst_n),
    .SETN(_06_)
  );
  INVx1_ASAP7_75t_R _07_ (
    .A(_01_),
    .Y(_02_)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_port_core_reset_sync.rst_sync_n$_DFF_PN0_  (
    .QN(_03_),
    .CLK(cfg_clk),
    .D(_02_),
    .RESETN(core_rst_n),
    .SETN(_06_)
  );
  DFFHQNx1_ASAP7_75t_R \port_core_running$_DFF_P_  (
    .QN(stage_q),
    .CLK(cfg_clk),
    .D(_03_)
  );
  NAND2xp5_ASAP7_75t_R _08_ (
    .A(_03_),
    .B(reg_req),
    .Y(_04_)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctrl_port.state[0]$_DFF_P_  (
    .QN(state_q),
    .CLK(cfg_clk),
    .D(_04_)
  );
  INVx1_ASAP7_75t_R _09_ (
    .A(_03_),
    .Y(_05_)
  );
  DFFHQNx1_ASAP7_75t_R \u_ctrl_core.state[0]$_DFF_P_  (
    .QN(other_q),
    .CLK(core_clk),
    .D(_05_)
  );
endmodule
