// reset synchronizer whose cleared stage drives logic directly, as the
// reset fan-out check must refuse
module reset_fanout_bad (
  input  clk,
  input  rst_n,
  input  test_mode,
  input  data,
  input  enable,
  output result,
  output gated_clk
);

  wire one;
  wire stage1_n;
  wire stage1;
  wire stage2_n;
  wire pin_reset;
  wire function_mode;
  wire reset;
  wire reset_n;
  wire next;
  wire gate_enable;
  wire zero;

  TIEHIx1_ASAP7_75t_L u_one (.H(one));
  TIELOx1_ASAP7_75t_L u_zero (.L(zero));
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(one), .RESETN(rst_n), .SETN(one), .QN(stage1_n));
  INVx1_ASAP7_75t_L u_stage1_inv (.A(stage1_n), .Y(stage1));
  DFFASRHQNx1_ASAP7_75t_L u_stage2 (.CLK(clk), .D(stage1), .RESETN(rst_n), .SETN(one), .QN(stage2_n));
  INVx1_ASAP7_75t_L u_pin_inv (.A(rst_n), .Y(pin_reset));
  INVx1_ASAP7_75t_L u_mode_inv (.A(test_mode), .Y(function_mode));
  AO22x1_ASAP7_75t_L u_bypass (.A1(test_mode), .A2(pin_reset), .B1(function_mode), .B2(stage2_n), .Y(reset));
  INVx1_ASAP7_75t_L u_reset_inv (.A(reset), .Y(reset_n));
  AND2x2_ASAP7_75t_L u_clear (.A(data), .B(reset_n), .Y(next));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(next), .QN(result));
  OR2x2_ASAP7_75t_L u_enable (.A(enable), .B(reset), .Y(gate_enable));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(gate_enable), .SE(zero), .GCLK(gated_clk));

endmodule
