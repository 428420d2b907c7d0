module hopea_pwe(core_clk, pclk0, d, q, q0, txd0, txsoc0, txpar0, txc0);
  input core_clk;
  input pclk0;
  input d;
  output q;
  output q0;
  output [15:0] txd0;
  output txsoc0;
  output txpar0;
  output txc0;
  wire [5:0] tree;
  wire first;
  wire crossed;
  wire returned;
  wire held;

  DFFHQNx1_ASAP7_75t_R early (.CLK(core_clk), .D(d), .QN(first));
  BUFx2_ASAP7_75t_R branch0 (.A(core_clk), .Y(tree[0]));
  BUFx2_ASAP7_75t_R branch1 (.A(tree[0]), .Y(tree[1]));
  BUFx2_ASAP7_75t_R branch2 (.A(tree[1]), .Y(tree[2]));
  BUFx2_ASAP7_75t_R branch3 (.A(tree[2]), .Y(tree[3]));
  BUFx2_ASAP7_75t_R branch4 (.A(tree[3]), .Y(tree[4]));
  BUFx2_ASAP7_75t_R branch5 (.A(tree[4]), .Y(tree[5]));
  DFFHQNx1_ASAP7_75t_R crossing (.CLK(pclk0), .D(first), .QN(crossed));
  DFFHQNx1_ASAP7_75t_R launch (.CLK(pclk0), .D(d), .QN(returned));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(returned), .QN(held));
  DFFHQNx1_ASAP7_75t_R late (.CLK(tree[5]), .D(first), .QN(q));
  pwe_port u_port0 (.core_clk(core_clk), .pclk(pclk0), .d(d), .q(q0), .txd(txd0), .txsoc(txsoc0), .txpar(txpar0), .txc(txc0));
endmodule
