module release_eop
  import hopea_pkg::*;
(
  input logic                 core_clk,
  input logic                 core_rst_n,
  input logic                 init_busy,
  input logic [7:0]           init_row,
  input logic                 ing_valid,
  input logic [BEAT_BITS-1:0] ing_data,
  input logic                 ing_sop,
  input logic                 ing_eop,
  input logic [3:0]           ing_bcnt,
  input logic [5:0]           ing_pw,
  input logic                 pl_ready,
  input logic                 hold_done_valid,
  input logic                 hold_done_empty,
  input logic [8:0]           hold_done_head,
  input logic [8:0]           hold_done_tail,
  input logic                 pwt_req,
  input logic                 pwt_write,
  input logic [15:2]          pwt_addr,
  input logic [31:0]          pwt_wdata,
  input logic [15:0]          sweep_limit,
  input logic [7:0]           resync_late
);
  logic pl_valid, pl_sop, pl_eop;
  logic [1:0] pl_kind;

  pw_check u_pw_check (.core_clk, .core_rst_n, .init_busy, .init_row, .ing_valid, .ing_ready(), .ing_data, .ing_sop,
    .ing_eop, .ing_bcnt, .ing_pw, .pl_valid, .pl_ready, .pl_data(), .pl_bcnt(), .pl_sop, .pl_eop, .pl_kind, .pl_pw(),
    .pl_port(), .pl_head(), .hold_done_valid, .hold_done_empty, .hold_done_head, .hold_done_tail, .pwt_req,
    .pwt_write, .pwt_addr, .pwt_wdata, .pwt_ack(), .pwt_rdata(), .sweep_limit, .resync_late, .cnt_pkt_in(),
    .cnt_cw_err(), .cnt_late(), .cnt_dup(), .cnt_lost(), .cnt_timeout(), .cnt_disabled());

  always_comb begin
`ifdef BROKEN
    if (pl_valid && pl_kind == CMD_LINK) assert (!pl_eop);
`else
    if (pl_valid && pl_kind == CMD_RELEASE) assert (!pl_eop);
`endif
  end
endmodule
