// the middle flop of chain 0 has its scan enable tied low, so it captures D while shifting
module pwe_port(core_clk, pclk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input pclk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [2:0] core_qn;
  wire [1:0] line_qn;
  wire low;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  SDFHx1_ASAP7_75t_L core0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(core_qn[0]));
  SDFHx1_ASAP7_75t_L core1 (.CLK(core_clk), .D(rst_n), .SE(low), .SI(core_qn[0]), .QN(core_qn[1]));
  SDFHx1_ASAP7_75t_L core2 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(core_qn[1]), .QN(core_qn[2]));
  SDFLx1_ASAP7_75t_R line0 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(line_qn[0]));
  SDFHx1_ASAP7_75t_R line1 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(line_qn[0]), .QN(line_qn[1]));
  INVx1_ASAP7_75t_R out0 (.A(core_qn[2]), .Y(scan_out[0]));
  assign scan_out[1] = line_qn[1];
endmodule
