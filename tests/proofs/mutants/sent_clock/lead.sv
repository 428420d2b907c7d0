// g_vc_sent[9] of port_regs as written and with its clock gate on the inverted clock
module local_miter (
  input logic        clk,
  input logic        rst_in,
  input logic        step_in,
  input logic [4:0]  vc_in,
  input logic [31:0] value_in
);
  // enable and data are launched by rising-edge flops, as in port_regs
  logic        rst_n = 1'b0;
  logic        sent_step = 1'b0;
  logic [4:0]  sent_vc = '0;
  logic [31:0] sent_value = '0;

  always_ff @(posedge clk) begin
    rst_n <= rst_in;
    sent_step <= step_in;
    sent_vc <= vc_in;
    sent_value <= value_in;
  end

  logic enable;
  assign enable = !rst_n || (sent_step && int'(sent_vc) == 9);

  logic clk_o, clk_m;
  logic [31:0] stored_o = '0, stored_m = '0;

  clock_gate u_gate_o (.clk(clk), .enable(enable), .test_enable(1'b0), .gclk(clk_o));
  clock_gate u_gate_m (.clk(~clk), .enable(enable), .test_enable(1'b0), .gclk(clk_m));

  always_ff @(posedge clk_o) begin
    if (!rst_n) stored_o <= 32'd0;
    else stored_o <= sent_value;
  end

  always_ff @(posedge clk_m) begin
    if (!rst_n) stored_m <= 32'd0;
    else stored_m <= sent_value;
  end

  // readers: sent_old and group_word, rising-edge flops
  logic [31:0] read_o = '0, read_m = '0;
  always_ff @(posedge clk) begin
    read_o <= stored_o;
    read_m <= stored_m;
  end

  // the mutant's readers see each count one rising edge before the original's
  logic [31:0] read_m_late = '0;
  always_ff @(posedge clk) read_m_late <= read_m;

  always_comb assert (read_o == read_m_late);
endmodule
