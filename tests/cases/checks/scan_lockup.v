// chains 0 and 1 shift through lockup latches of both kinds, and the latch of chain 2 has its
// clock tied high, so it never opens
module pwe_port(core_clk, pclk, rst_n, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input pclk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire [2:0] core_qn;
  wire [1:0] core_lockup;
  wire [3:0] line_qn;
  wire [1:0] line_lockup;
  wire [1:0] tied_qn;
  wire tied_lockup;
  wire high;

  DLLx1_ASAP7_75t_R core_latch0 (.CLK(core_clk), .D(scan_in[0]), .Q(core_lockup[0]));
  SDFHx1_ASAP7_75t_L core0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(core_lockup[0]), .QN(core_qn[0]));
  DLLx1_ASAP7_75t_L core_latch1 (.CLK(core_clk), .D(core_qn[0]), .Q(core_lockup[1]));
  SDFHx1_ASAP7_75t_L core1 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(core_lockup[1]), .QN(core_qn[1]));
  SDFHx1_ASAP7_75t_SL core2 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(core_qn[1]), .QN(core_qn[2]));
  assign scan_out[0] = core_qn[2];

  SDFLx1_ASAP7_75t_R line0 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(line_qn[0]));
  DHLx1_ASAP7_75t_R line_latch0 (.CLK(pclk), .D(line_qn[0]), .Q(line_lockup[0]));
  SDFLx1_ASAP7_75t_R line1 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(line_lockup[0]), .QN(line_qn[1]));
  SDFHx1_ASAP7_75t_R line2 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(line_qn[1]), .QN(line_qn[2]));
  DLLx1_ASAP7_75t_R line_latch1 (.CLK(pclk), .D(line_qn[2]), .Q(line_lockup[1]));
  SDFHx1_ASAP7_75t_R line3 (.CLK(pclk), .D(rst_n), .SE(scan_en), .SI(line_lockup[1]), .QN(line_qn[3]));
  INVx1_ASAP7_75t_R out1 (.A(line_qn[3]), .Y(scan_out[1]));

  TIEHIx1_ASAP7_75t_R tie (.H(high));
  SDFHx1_ASAP7_75t_R tied0 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(tied_qn[0]));
  DLLx1_ASAP7_75t_R tied_latch (.CLK(high), .D(tied_qn[0]), .Q(tied_lockup));
  SDFHx1_ASAP7_75t_R tied1 (.CLK(core_clk), .D(rst_n), .SE(scan_en), .SI(tied_lockup), .QN(tied_qn[1]));
  assign scan_out[2] = tied_qn[1];
endmodule
