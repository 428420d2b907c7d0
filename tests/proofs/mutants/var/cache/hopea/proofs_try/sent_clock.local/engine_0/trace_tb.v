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
  reg [0:0] PI_rst_in;
  reg [0:0] PI_step_in;
  reg [4:0] PI_vc_in;
  reg [31:0] PI_value_in;
  wire [0:0] PI_clk = clock;
  local_miter UUT (
    .rst_in(PI_rst_in),
    .step_in(PI_step_in),
    .vc_in(PI_vc_in),
    .value_in(PI_value_in),
    .clk(PI_clk)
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
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$$procmux$2_Y#sampled$102  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/read_m#sampled$30  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/read_o#sampled$40  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/rst_in#sampled$52  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/rst_n#sampled$50  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/sent_step#sampled$60  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/sent_value#sampled$70  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/sent_vc#sampled$80  = 5'b00000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/step_in#sampled$62  = 1'b0;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/stored_m#sampled$32  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/stored_o#sampled$100  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/value_in#sampled$72  = 32'b00000000000000000000000000000000;
    // UUT.$auto$clk2fflogic.\cc:101:sample_data$/vc_in#sampled$82  = 5'b00000;
    // UUT.$auto$clk2fflogic.\cc:87:sample_control_edge$/clk#sampled$84  = 1'b1;
    // UUT.$auto$clk2fflogic.\cc:87:sample_control_edge$/clk_m#sampled$94  = 1'b1;
    // UUT.$auto$clk2fflogic.\cc:87:sample_control_edge$/clk_o#sampled$104  = 1'b1;

    // state 0
    PI_rst_in = 1'b1;
    PI_step_in = 1'b1;
    PI_vc_in = 5'b01001;
    PI_value_in = 32'b00100000000000000000000000000000;
  end
  always @(posedge clock) begin
    // state 1
    if (cycle == 0) begin
      PI_rst_in <= 1'b0;
      PI_step_in <= 1'b0;
      PI_vc_in <= 5'b00000;
      PI_value_in <= 32'b00000000000000000000000000000000;
    end

    // state 2
    if (cycle == 1) begin
      PI_rst_in <= 1'b0;
      PI_step_in <= 1'b0;
      PI_vc_in <= 5'b00000;
      PI_value_in <= 32'b00000000000000000000000000000000;
    end

    // state 3
    if (cycle == 2) begin
      PI_rst_in <= 1'b0;
      PI_step_in <= 1'b0;
      PI_vc_in <= 5'b00000;
      PI_value_in <= 32'b00000000000000000000000000000000;
    end

    genclock <= cycle < 3;
    cycle <= cycle + 1;
  end
endmodule
