module clock_gate (input logic clk, input logic enable, input logic test_enable, output logic gclk);
  assign gclk = clk;
endmodule
