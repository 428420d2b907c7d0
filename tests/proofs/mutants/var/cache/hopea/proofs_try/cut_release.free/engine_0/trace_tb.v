`ifndef VERILATOR
module testbench;
  reg [4095:0] vcdfile;
  reg clock;
`else
module testbench(input clock, output reg genclock);
  initial genclock = 1;
`endif
  reg genclock = 1;
  reg [31:0] cycle = 0;
  reg [0:0] PI_core_rst_n;
  reg [63:0] PI_pl_data;
  reg [0:0] PI_cc_ready;
  reg [0:0] PI_core_clk;
  reg [0:0] PI_pl_eop;
  reg [8:0] PI_pl_head;
  reg [3:0] PI_pl_bcnt;
  reg [1:0] PI_pl_kind;
  reg [5:0] PI_pl_pw;
  reg [0:0] PI_pl_valid;
  reg [2:0] PI_pl_port;
  reg [0:0] PI_pl_sop;
  miter UUT (
    .core_rst_n(PI_core_rst_n),
    .pl_data(PI_pl_data),
    .cc_ready(PI_cc_ready),
    .core_clk(PI_core_clk),
    .pl_eop(PI_pl_eop),
    .pl_head(PI_pl_head),
    .pl_bcnt(PI_pl_bcnt),
    .pl_kind(PI_pl_kind),
    .pl_pw(PI_pl_pw),
    .pl_valid(PI_pl_valid),
    .pl_port(PI_pl_port),
    .pl_sop(PI_pl_sop)
  );
`ifndef VERILATOR
  initial begin
    if ($value$plusargs("vcd=%s", vcdfile)) begin
      $dumpfile(vcdfile);
      $dumpvars(0, testbench);
    end
    #5 clock = 0;
    while (genclock) begin
      #5 clock = 0;
      #5 clock = 1;
    end
  end
`endif
  initial begin
`ifndef VERILATOR
    #1;
`endif
    UUT.u_m.cc_data = 416'b00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_m.cc_head = 9'b000000000;
    UUT.u_m.cc_kind = 2'b00;
    UUT.u_m.cc_port = 3'b000;
    UUT.u_m.cc_pw = 6'b000000;
    UUT.u_m.cc_valid = 1'b0;
    UUT.u_m.cell_held = 1'b0;
    UUT.u_m.\cell_words[0]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[10]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[11]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[12]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[1]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[2]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[3]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[4]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[5]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[6]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[7]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[8]  = 32'b00000000000000000000000000000000;
    UUT.u_m.\cell_words[9]  = 32'b00000000000000000000000000000000;
    UUT.u_m.cnt_cell_in = 32'b00000000000000000000000000000000;
    UUT.u_m.cnt_frag = 32'b00000000000000000000000000000000;
    UUT.u_m.end_pending = 1'b0;
    UUT.u_m.end_port = 3'b000;
    UUT.u_m.end_pw = 6'b000000;
    UUT.u_m.fill = 4'b0000;
    UUT.u_m.frag_held = 1'b0;
    UUT.u_o.cc_data = 416'b00000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_o.cc_head = 9'b000000000;
    UUT.u_o.cc_kind = 2'b00;
    UUT.u_o.cc_port = 3'b000;
    UUT.u_o.cc_pw = 6'b000000;
    UUT.u_o.cc_valid = 1'b0;
    UUT.u_o.cell_held = 1'b0;
    UUT.u_o.\cell_words[0]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[10]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[11]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[12]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[1]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[2]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[3]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[4]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[5]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[6]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[7]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[8]  = 32'b00000000000000000000000000000000;
    UUT.u_o.\cell_words[9]  = 32'b00000000000000000000000000000000;
    UUT.u_o.cnt_cell_in = 32'b00000000000000000000000000000000;
    UUT.u_o.cnt_frag = 32'b00000000000000000000000000000000;
    UUT.u_o.end_pending = 1'b0;
    UUT.u_o.end_port = 3'b000;
    UUT.u_o.end_pw = 6'b000000;
    UUT.u_o.fill = 4'b0000;
    UUT.u_o.frag_held = 1'b0;

    // state 0
    PI_core_rst_n = 1'b1;
    PI_pl_data = 64'b0000000000000000000000000000000000000000000000000000000000000000;
    PI_cc_ready = 1'b0;
    PI_core_clk = 1'b0;
    PI_pl_eop = 1'b0;
    PI_pl_head = 9'b000000000;
    PI_pl_bcnt = 4'b1110;
    PI_pl_kind = 2'b11;
    PI_pl_pw = 6'b000000;
    PI_pl_valid = 1'b1;
    PI_pl_port = 3'b000;
    PI_pl_sop = 1'b0;
  end
  always @(posedge clock) begin
    // state 1
    if (cycle == 0) begin
      PI_core_rst_n <= 1'b1;
      PI_pl_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_cc_ready <= 1'b1;
      PI_core_clk <= 1'b0;
      PI_pl_eop <= 1'b1;
      PI_pl_head <= 9'b000000000;
      PI_pl_bcnt <= 4'b0000;
      PI_pl_kind <= 2'b10;
      PI_pl_pw <= 6'b000000;
      PI_pl_valid <= 1'b1;
      PI_pl_port <= 3'b000;
      PI_pl_sop <= 1'b0;
    end

    // state 2
    if (cycle == 1) begin
      PI_core_rst_n <= 1'b1;
      PI_pl_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_cc_ready <= 1'b0;
      PI_core_clk <= 1'b0;
      PI_pl_eop <= 1'b1;
      PI_pl_head <= 9'b000000000;
      PI_pl_bcnt <= 4'b0000;
      PI_pl_kind <= 2'b01;
      PI_pl_pw <= 6'b000000;
      PI_pl_valid <= 1'b1;
      PI_pl_port <= 3'b000;
      PI_pl_sop <= 1'b0;
    end

    // state 3
    if (cycle == 2) begin
      PI_core_rst_n <= 1'b1;
      PI_pl_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_cc_ready <= 1'b0;
      PI_core_clk <= 1'b0;
      PI_pl_eop <= 1'b0;
      PI_pl_head <= 9'b000000000;
      PI_pl_bcnt <= 4'b0000;
      PI_pl_kind <= 2'b00;
      PI_pl_pw <= 6'b000000;
      PI_pl_valid <= 1'b0;
      PI_pl_port <= 3'b000;
      PI_pl_sop <= 1'b0;
    end

    // state 4
    if (cycle == 3) begin
      PI_core_rst_n <= 1'b0;
      PI_pl_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_cc_ready <= 1'b0;
      PI_core_clk <= 1'b0;
      PI_pl_eop <= 1'b0;
      PI_pl_head <= 9'b000000000;
      PI_pl_bcnt <= 4'b0000;
      PI_pl_kind <= 2'b00;
      PI_pl_pw <= 6'b000000;
      PI_pl_valid <= 1'b0;
      PI_pl_port <= 3'b000;
      PI_pl_sop <= 1'b0;
    end

    genclock <= cycle < 4;
    cycle <= cycle + 1;
  end
endmodule
