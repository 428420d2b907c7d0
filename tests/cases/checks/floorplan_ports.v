module hopea_pwe(core_clk, hclk, pclk0, rst_n, pkt_valid, pkt_ready, ahb_hsel, ahb_hrdata, txd0, txsoc0, txpar0, txc0, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input hclk;
  input pclk0;
  input rst_n;
  input pkt_valid;
  output pkt_ready;
  input ahb_hsel;
  output [31:0] ahb_hrdata;
  output [15:0] txd0;
  output txsoc0;
  output txpar0;
  output txc0;
  input scan_en;
  input scan_mode;
  input [17:0] scan_in;
  output [17:0] scan_out;
endmodule
