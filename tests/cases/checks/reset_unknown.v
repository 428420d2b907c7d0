// deq_valid toggles in a flop that reset never reaches, so it stays unknown
module pwe_port(core_clk, pclk, rst_n, core_rst_n, cb_valid, cb_first, cb_vc, cb_data, enq_valid, enq_vc,
  deq_valid, deq_vc, cfg_req, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, txd, txsoc, txpar, txc,
  scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input pclk;
  input rst_n;
  input core_rst_n;
  input cb_valid;
  input cb_first;
  input [4:0] cb_vc;
  input [63:0] cb_data;
  input enq_valid;
  input [4:0] enq_vc;
  output deq_valid;
  output [4:0] deq_vc;
  input cfg_req;
  input cfg_write;
  input [9:0] cfg_addr;
  input [31:0] cfg_wdata;
  output cfg_ack;
  output [31:0] cfg_rdata;
  output [15:0] txd;
  output txsoc;
  output txpar;
  output txc;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire toggle_n;
  wire low;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  DFFHQNx1_ASAP7_75t_L toggle (.CLK(core_clk), .D(toggle_n), .QN(toggle_n));
  INVx1_ASAP7_75t_R drive (.A(toggle_n), .Y(deq_valid));
  assign deq_vc = {5{low}};
  assign cfg_ack = low;
  assign cfg_rdata = {32{low}};
  assign txd = {16{low}};
  assign txsoc = low;
  assign txpar = low;
  assign txc = low;
  assign scan_out = {low, low};
endmodule
