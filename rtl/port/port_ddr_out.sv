module port_ddr_out (
  input  logic clk,
  input  logic rise_d,
  input  logic fall_d,
  output logic q
);

  logic rise_qn;
  logic fall_qn;

  DFFHQNx1_ASAP7_75t_R u_rise (
    .CLK (clk),
    .D   (rise_d),
    .QN  (rise_qn)
  );

  DFFLQNx1_ASAP7_75t_R u_fall (
    .CLK (clk),
    .D   (fall_d),
    .QN  (fall_qn)
  );

  // both flops invert, so the inversions cancel in the xor
  XOR2xp5_ASAP7_75t_R u_xor (
    .A (rise_qn),
    .B (fall_qn),
    .Y (q)
  );

endmodule
