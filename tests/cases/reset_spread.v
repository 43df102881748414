// A reset synchronizer whose cleared stage reaches two registers, which the
// reset load check must refuse
module reset_spread (clk, pin_rst_n, a, b);
  input clk;
  input pin_rst_n;
  output a;
  output b;
  wire one;
  wire stage0;
  wire stage1;
  wire first;
  wire second;
  TIEHIx1_ASAP7_75t_R \tie  (
    .H(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.chain[0]$_DFF_PN0_  (
    .QN(stage0),
    .CLK(clk),
    .D(one),
    .RESETN(pin_rst_n),
    .SETN(one)
  );
  DFFASRHQNx1_ASAP7_75t_R \u_reset_sync.chain[1]$_DFF_PN0_  (
    .QN(stage1),
    .CLK(clk),
    .D(stage0),
    .RESETN(pin_rst_n),
    .SETN(one)
  );
  INVx1_ASAP7_75t_R \buffer  (
    .A(stage1),
    .Y(first)
  );
  DFFHQNx1_ASAP7_75t_R \u_north_reset.stage[0]$_DFF_P_  (
    .QN(a),
    .CLK(clk),
    .D(first)
  );
  DFFHQNx1_ASAP7_75t_R \u_south_reset.stage[0]$_DFF_P_  (
    .QN(b),
    .CLK(clk),
    .D(first)
  );
endmodule
