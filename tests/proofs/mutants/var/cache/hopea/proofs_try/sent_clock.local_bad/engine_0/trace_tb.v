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
  reg [4:0] PI_vc_in;
  reg [0:0] PI_step_in;
  reg [31:0] PI_value_in;
  wire [0:0] PI_clk = clock;
  reg [0:0] PI_rst_in;
  local_miter UUT (
    .vc_in(PI_vc_in),
    .step_in(PI_step_in),
    .value_in(PI_value_in),
    .clk(PI_clk),
    .rst_in(PI_rst_in)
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
    // UUT.$auto$async2sync.\cc:287:execute$19  = 1'b0;
    // UUT.$auto$async2sync.\cc:287:execute$22  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$$procmux$2_Y#sampled$72  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/rst_in#sampled$32  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/rst_n#sampled$30  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/sent_step#sampled$40  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/sent_value#sampled$50  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/sent_vc#sampled$60  = 5'b00000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/step_in#sampled$42  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/stored_m#sampled$70  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/stored_o#sampled$80  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/value_in#sampled$52  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/vc_in#sampled$62  = 5'b00000;
    // UUT.$auto$clk2fflogic.\cc:87:sample_control_edge$/clk#sampled$64  = 1'b1;
    // UUT.$auto$clk2fflogic.\cc:87:sample_control_edge$/clk_m#sampled$74  = 1'b1;
    // UUT.$auto$clk2fflogic.\cc:87:sample_control_edge$/clk_o#sampled$84  = 1'b1;

    // state 0
    PI_vc_in = 5'b01001;
    PI_step_in = 1'b1;
    PI_value_in = 32'b10000000000000000000000000000000;
    PI_rst_in = 1'b1;
  end
  always @(posedge clock) begin
    // state 1
    if (cycle == 0) begin
      PI_vc_in <= 5'b00000;
      PI_step_in <= 1'b0;
      PI_value_in <= 32'b00000000000000000000000000000000;
      PI_rst_in <= 1'b0;
    end

    // state 2
    if (cycle == 1) begin
      PI_vc_in <= 5'b00000;
      PI_step_in <= 1'b0;
      PI_value_in <= 32'b00000000000000000000000000000000;
      PI_rst_in <= 1'b0;
    end

    genclock <= cycle < 2;
    cycle <= cycle + 1;
  end
endmodule
