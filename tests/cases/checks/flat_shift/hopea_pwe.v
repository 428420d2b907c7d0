module hopea_pwe(core_clk, pclk0, scan_en, scan_mode, en, d, q, q_held);
  input core_clk;
  input pclk0;
  input scan_en;
  input scan_mode;
  input en;
  input d;
  output q;
  output q_held;
  wire gated_clk;
  wire func_mode;
  wire held_clk;

  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(en), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R gated (.CLK(gated_clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R mode_inv (.A(scan_mode), .Y(func_mode));
  AND2x2_ASAP7_75t_R held_gate (.A(core_clk), .B(func_mode), .Y(held_clk));
  DFFHQNx1_ASAP7_75t_R held (.CLK(held_clk), .D(d), .QN(q_held));
  pwe_port u_port0 (.core_clk(core_clk), .pclk(pclk0), .d(d));
endmodule
