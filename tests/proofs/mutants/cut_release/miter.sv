module miter
  import hopea_pkg::*;
(
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 pl_valid,
  input logic [BEAT_BITS-1:0] pl_data,
  input logic [3:0]           pl_bcnt,
  input logic                 pl_sop,
  input logic                 pl_eop,
  input logic [1:0]           pl_kind,
  input logic [5:0]           pl_pw,
  input logic [2:0]           pl_port,
  input logic [8:0]           pl_head,
  input logic                 cc_ready
);
  logic pl_ready_o, pl_ready_m, cc_valid_o, cc_valid_m;
  logic [1:0] cc_kind_o, cc_kind_m;
  logic [CELL_BITS-1:0] cc_data_o, cc_data_m;
  logic [5:0] cc_pw_o, cc_pw_m;
  logic [2:0] cc_port_o, cc_port_m;
  logic [8:0] cc_head_o, cc_head_m;
  logic [31:0] cell_in_o, cell_in_m, frag_o, frag_m;

  cell_cut u_o (.core_clk, .core_rst_n, .pl_valid, .pl_ready(pl_ready_o), .pl_data, .pl_bcnt, .pl_sop, .pl_eop,
    .pl_kind, .pl_pw, .pl_port, .pl_head, .cc_valid(cc_valid_o), .cc_ready, .cc_kind(cc_kind_o), .cc_data(cc_data_o),
    .cc_pw(cc_pw_o), .cc_port(cc_port_o), .cc_head(cc_head_o), .cnt_cell_in(cell_in_o), .cnt_frag(frag_o));
  cell_cut_mutant u_m (.core_clk, .core_rst_n, .pl_valid, .pl_ready(pl_ready_m), .pl_data, .pl_bcnt, .pl_sop, .pl_eop,
    .pl_kind, .pl_pw, .pl_port, .pl_head, .cc_valid(cc_valid_m), .cc_ready, .cc_kind(cc_kind_m), .cc_data(cc_data_m),
    .cc_pw(cc_pw_m), .cc_port(cc_port_m), .cc_head(cc_head_m), .cnt_cell_in(cell_in_m), .cnt_frag(frag_m));

  always_comb begin
`ifdef CONTRACT
    // pw_check loads pl_eop as 0 with every RELEASE
    if (pl_valid && pl_kind == CMD_RELEASE) assume (!pl_eop);
`endif
    assert (pl_ready_o == pl_ready_m && cc_valid_o == cc_valid_m && cc_kind_o == cc_kind_m);
    assert (cc_data_o == cc_data_m && cc_pw_o == cc_pw_m && cc_port_o == cc_port_m && cc_head_o == cc_head_m);
    assert (cell_in_o == cell_in_m && frag_o == frag_m);
  end
endmodule
