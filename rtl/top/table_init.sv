module table_init (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       init_busy,
  output logic [7:0] init_row
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_busy <= 1'b1;
      init_row <= 8'd0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'd255) begin
        init_busy <= 1'b0;
      end
    end
  end

endmodule
