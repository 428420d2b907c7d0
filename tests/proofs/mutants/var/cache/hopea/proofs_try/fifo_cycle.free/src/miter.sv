module miter
  import hopea_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   scan_en,
  input logic                   line_up,
  input logic                   cb_valid,
  input logic                   cb_first,
  input logic [4:0]             cb_vc,
  input logic [63:0]            cb_data,
  input logic [PORT_VCS*30-1:0] vc_out_all,
  input logic                   grant_valid,
  input logic [1:0]             take_gray,
  input logic [1:0]             free_gray,
  input logic [2*SLOT_BITS-1:0] start_slot_all,
  input logic                   deq_max_clear
);
  logic [2*CELL_BITS-1:0] store_o, store_m;
  logic [1:0] write_gray_o, write_gray_m;
  logic room_o, room_m, depart_valid_o, depart_valid_m;
  logic [4:0] depart_vc_o, depart_vc_m;
  logic [SLOT_BITS-1:0] depart_slot_o, depart_slot_m;
  logic [7:0] deq_max_o, deq_max_m;

  port_fifo_write u_o (.clk, .rst_n, .scan_en, .line_up, .cb_valid, .cb_first, .cb_vc, .cb_data, .vc_out_all,
    .grant_valid, .take_gray, .free_gray, .start_slot_all, .deq_max_clear, .cell_store_all(store_o),
    .write_gray(write_gray_o), .fifo_room(room_o), .depart_valid(depart_valid_o), .depart_vc(depart_vc_o),
    .depart_slot(depart_slot_o), .deq_max(deq_max_o));
  port_fifo_write_mutant u_m (.clk, .rst_n, .scan_en, .line_up, .cb_valid, .cb_first, .cb_vc, .cb_data, .vc_out_all,
    .grant_valid, .take_gray, .free_gray, .start_slot_all, .deq_max_clear, .cell_store_all(store_m),
    .write_gray(write_gray_m), .fifo_room(room_m), .depart_valid(depart_valid_m), .depart_vc(depart_vc_m),
    .depart_slot(depart_slot_m), .deq_max(deq_max_m));

  // interface: the top sends a cell only for a grant it holds, two at most, and nothing during reset
  logic [3:0] outstanding = 4'd0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= 4'd0;
    else
      outstanding <= outstanding + {3'd0, grant_valid} - {3'd0, cb_valid && cb_first};
  end

  always_comb begin
`ifdef CONTRACT
    if (!rst_n) assume (!cb_valid && !grant_valid);
    if (cb_valid && cb_first) assume (outstanding != 4'd0);
    assume (outstanding <= 4'd2);
`endif
    assert (deq_max_o == deq_max_m);
  end
endmodule
