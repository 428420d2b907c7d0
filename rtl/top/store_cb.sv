module store_cb #(
  parameter int PORT = 0
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        sp_valid,
  input  logic        sp_first,
  input  logic [2:0]  sp_port,
  input  logic [4:0]  sp_vc,
  input  logic [63:0] sp_data,

  output logic        cb_valid,
  output logic        cb_first,
  output logic [4:0]  cb_vc,
  output logic [63:0] cb_data
);

  logic selected;

  assign selected = sp_valid && sp_port == 3'(PORT);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cb_valid <= 1'b0;
      cb_first <= 1'b0;
    end else begin
      cb_valid <= selected;
      cb_first <= selected && sp_first;
    end
  end

  // data follows the spine, the partition takes it only with cb_valid
  always_ff @(posedge core_clk) begin
    cb_vc <= sp_vc;
    cb_data <= sp_data;
  end

endmodule
