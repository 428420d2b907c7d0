// zero-delay behaviour of the kit cells that the RTL instantiates by name, for benches built
// outside the sign-off command

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D
);

  always @(posedge CLK)
    QN <= ~D;

endmodule

module DFFLQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D
);

  always @(negedge CLK)
    QN <= ~D;

endmodule

module XOR2xp5_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A ^ B;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
