// Techmap for the top's synthesis: a multi-bit $dff becomes one one-bit $dff per bit.
// The word-width reduction in synthesis reads equal inputs on the upper bits of a register as a
// sign extension and keeps one flop for them all, which would merge the top's per-partition
// register copies; one-bit cells are left as they are.
(* techmap_celltype = "$dff" *)
module split_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  generate
    if (WIDTH < 2) begin : single
      wire _TECHMAP_FAIL_ = 1'b1;
    end else begin : split
      genvar i;
      for (i = 0; i < WIDTH; i = i + 1) begin : bits
        \$dff #(.WIDTH(1), .CLK_POLARITY(CLK_POLARITY)) ff (.CLK(CLK), .D(D[i]), .Q(Q[i]));
      end
    end
  endgenerate
endmodule
