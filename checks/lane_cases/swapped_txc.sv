module port_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [17:0] high_word,
  input  logic [17:0] low_word,
  output logic [15:0] txd,
  output logic        txsoc,
  output logic        txpar,
  output logic        txc
);

  localparam int LINES = 19;

  // line order is txd, txsoc, txpar, txc
  logic [LINES-1:0] high_bits;
  logic [LINES-1:0] low_bits;
  logic [LINES-1:0] low_before;
  logic [LINES-1:0] rise_d;
  logic [LINES-1:0] fall_d;
  logic [LINES-1:0] line_out;

  // Deliberate fault for the lane self-test: txc carries the low pattern after the rising
  // edge and the high one after the falling edge, so it rises with the falling pclk edge.
  assign high_bits = {1'b0, high_word};
  assign low_bits = {1'b1, low_word};

  // The rising flop holds the high word xor the falling flop, and the falling
  // flop holds the low word xor the rising flop. The encoder is reset although
  // it carries data, because it feeds back on itself and an unknown start would
  // never clear in a four-state simulation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_d <= '0;
      fall_d <= '0;
      low_before <= '0;
    end else begin
      rise_d <= high_bits ^ low_before ^ rise_d;
      fall_d <= low_before ^ rise_d;
      low_before <= low_bits;
    end
  end

  for (genvar line = 0; line < LINES; line++) begin : g_line
    port_ddr_out u_out (
      .clk    (clk),
      .rise_d (rise_d[line]),
      .fall_d (fall_d[line]),
      .q      (line_out[line])
    );
  end

  assign txd = line_out[15:0];
  assign txsoc = line_out[16];
  assign txpar = line_out[17];
  assign txc = line_out[18];

endmodule
