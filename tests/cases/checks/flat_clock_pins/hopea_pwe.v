module hopea_pwe(core_clk, pclk0, scan_en, en, d, q, q_gated);
  input core_clk;
  input pclk0;
  input scan_en;
  input en;
  input d;
  output q;
  output q_gated;
  wire [5:0] tree;
  wire [3:0] gate_tree;
  wire gated_clk;
  wire early_clock;
  wire late_clock;
  wire address;
  wire enable_n;
  wire enable;

  BUFx2_ASAP7_75t_R branch0 (.A(core_clk), .Y(tree[0]));
  BUFx2_ASAP7_75t_R branch1 (.A(tree[0]), .Y(tree[1]));
  BUFx2_ASAP7_75t_R branch2 (.A(tree[1]), .Y(tree[2]));
  BUFx2_ASAP7_75t_R branch3 (.A(tree[2]), .Y(tree[3]));
  BUFx2_ASAP7_75t_R branch4 (.A(tree[3]), .Y(tree[4]));
  BUFx2_ASAP7_75t_R branch5 (.A(tree[4]), .Y(tree[5]));
  DFFHQNx1_ASAP7_75t_R address_reg (.CLK(tree[5]), .D(d), .QN(address));
  DFFHQNx1_ASAP7_75t_R enable_reg (.CLK(tree[5]), .D(en), .QN(enable_n));
  INVx1_ASAP7_75t_R enable_inv (.A(enable_n), .Y(enable));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(tree[5]), .D(address), .QN(q));
  BUFx2_ASAP7_75t_R early_drive (.A(core_clk), .Y(early_clock));
  fakeram7_256x32 sram_early (.clk(early_clock), .ce_in(enable), .we_in(enable),
    .addr_in({address, address, address, address, address, address, address, address}));
  BUFx2_ASAP7_75t_R late_drive (.A(tree[0]), .Y(late_clock));
  fakeram7_256x32 sram_late (.clk(late_clock), .ce_in(enable), .we_in(enable),
    .addr_in({address, address, address, address, address, address, address, address}));
  ICGx1_ASAP7_75t_R gate (.CLK(core_clk), .ENA(en), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R gate_branch0 (.A(gated_clk), .Y(gate_tree[0]));
  BUFx2_ASAP7_75t_R gate_branch1 (.A(gate_tree[0]), .Y(gate_tree[1]));
  BUFx2_ASAP7_75t_R gate_branch2 (.A(gate_tree[1]), .Y(gate_tree[2]));
  BUFx2_ASAP7_75t_R gate_branch3 (.A(gate_tree[2]), .Y(gate_tree[3]));
  DFFHQNx1_ASAP7_75t_R gated (.CLK(gate_tree[3]), .D(d), .QN(q_gated));
  pwe_port u_port0 (.core_clk(tree[5]), .pclk(pclk0), .d(d));
endmodule
