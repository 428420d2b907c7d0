module hopea_pwe
  import hopea_pkg::*;
(
  input  logic        core_clk,
  input  logic        hclk,
  input  logic        pclk0,
  input  logic        pclk1,
  input  logic        pclk2,
  input  logic        pclk3,
  input  logic        pclk4,
  input  logic        pclk5,
  input  logic        pclk6,
  input  logic        pclk7,
  input  logic        rst_n,
  input  logic        ahb_hresetn,

  input  logic        pkt_valid,
  input  logic        pkt_sop,
  input  logic        pkt_eop,
  input  logic [63:0] pkt_data,
  input  logic [3:0]  pkt_bcnt,
  input  logic [5:0]  pkt_pw,
  output logic        pkt_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic [15:0] txd0,
  output logic        txsoc0,
  output logic        txpar0,
  output logic        txc0,
  output logic [15:0] txd1,
  output logic        txsoc1,
  output logic        txpar1,
  output logic        txc1,
  output logic [15:0] txd2,
  output logic        txsoc2,
  output logic        txpar2,
  output logic        txc2,
  output logic [15:0] txd3,
  output logic        txsoc3,
  output logic        txpar3,
  output logic        txc3,
  output logic [15:0] txd4,
  output logic        txsoc4,
  output logic        txpar4,
  output logic        txc4,
  output logic [15:0] txd5,
  output logic        txsoc5,
  output logic        txpar5,
  output logic        txc5,
  output logic [15:0] txd6,
  output logic        txsoc6,
  output logic        txpar6,
  output logic        txc6,
  output logic [15:0] txd7,
  output logic        txsoc7,
  output logic        txpar7,
  output logic        txc7,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [TOP_SCAN-1:0] scan_in,
  output logic [TOP_SCAN-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic hrst_n;
  logic ahb_rst_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_async(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n)
  );

  assign ahb_rst_n = rst_n & ahb_hresetn;

  reset_sync u_hclk_reset (
    .clk(hclk),
    .rst_n_async(ahb_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(hrst_n)
  );

  // one register per partition, placed beside it
  logic [PORTS-1:0] port_rst_n;

  always_ff @(posedge core_clk) begin
    port_rst_n <= {PORTS{core_rst_n}};
  end

  // table init
  logic       init_busy;
  logic [7:0] init_row;

  table_init u_init (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .init_row(init_row)
  );

  // packet path
  logic                 ing_valid;
  logic                 ing_ready;
  logic [BEAT_BITS-1:0] ing_data;
  logic                 ing_sop;
  logic                 ing_eop;
  logic [3:0]           ing_bcnt;
  logic [5:0]           ing_pw;

  ingress u_ingress (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .pkt_valid(pkt_valid),
    .pkt_sop(pkt_sop),
    .pkt_eop(pkt_eop),
    .pkt_data(pkt_data),
    .pkt_bcnt(pkt_bcnt),
    .pkt_pw(pkt_pw),
    .pkt_ready(pkt_ready),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_bcnt(ing_bcnt),
    .ing_pw(ing_pw)
  );

  logic                 pl_valid;
  logic                 pl_ready;
  logic [BEAT_BITS-1:0] pl_data;
  logic [3:0]           pl_bcnt;
  logic                 pl_sop;
  logic                 pl_eop;
  logic [1:0]           pl_kind;
  logic [5:0]           pl_pw;
  logic [2:0]           pl_port;
  logic [8:0]           pl_head;

  logic                 hold_done_valid;
  logic                 hold_done_empty;
  logic [8:0]           hold_done_head;
  logic [8:0]           hold_done_tail;

  logic                 pwt_req;
  logic                 pwt_write;
  logic [15:2]          pwt_addr;
  logic [31:0]          pwt_wdata;
  logic                 pwt_ack;
  logic [31:0]          pwt_rdata;

  logic [15:0]          sweep_limit;
  logic [7:0]           resync_late;

  logic [31:0]          cnt_pkt_in;
  logic [31:0]          cnt_cw_err;
  logic [31:0]          cnt_late;
  logic [31:0]          cnt_dup;
  logic [31:0]          cnt_lost;
  logic [31:0]          cnt_timeout;
  logic [31:0]          cnt_disabled;

  pw_check u_pw_check (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .init_row(init_row),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_sop(ing_sop),
    .ing_eop(ing_eop),
    .ing_bcnt(ing_bcnt),
    .ing_pw(ing_pw),
    .pl_valid(pl_valid),
    .pl_ready(pl_ready),
    .pl_data(pl_data),
    .pl_bcnt(pl_bcnt),
    .pl_sop(pl_sop),
    .pl_eop(pl_eop),
    .pl_kind(pl_kind),
    .pl_pw(pl_pw),
    .pl_port(pl_port),
    .pl_head(pl_head),
    .hold_done_valid(hold_done_valid),
    .hold_done_empty(hold_done_empty),
    .hold_done_head(hold_done_head),
    .hold_done_tail(hold_done_tail),
    .pwt_req(pwt_req),
    .pwt_write(pwt_write),
    .pwt_addr(pwt_addr),
    .pwt_wdata(pwt_wdata),
    .pwt_ack(pwt_ack),
    .pwt_rdata(pwt_rdata),
    .sweep_limit(sweep_limit),
    .resync_late(resync_late),
    .cnt_pkt_in(cnt_pkt_in),
    .cnt_cw_err(cnt_cw_err),
    .cnt_late(cnt_late),
    .cnt_dup(cnt_dup),
    .cnt_lost(cnt_lost),
    .cnt_timeout(cnt_timeout),
    .cnt_disabled(cnt_disabled)
  );

  logic                 cc_valid;
  logic                 cc_ready;
  logic [1:0]           cc_kind;
  logic [CELL_BITS-1:0] cc_data;
  logic [5:0]           cc_pw;
  logic [2:0]           cc_port;
  logic [8:0]           cc_head;
  logic [31:0]          cnt_cell_in;
  logic [31:0]          cnt_frag;

  cell_cut u_cell_cut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .pl_valid(pl_valid),
    .pl_ready(pl_ready),
    .pl_data(pl_data),
    .pl_bcnt(pl_bcnt),
    .pl_sop(pl_sop),
    .pl_eop(pl_eop),
    .pl_kind(pl_kind),
    .pl_pw(pl_pw),
    .pl_port(pl_port),
    .pl_head(pl_head),
    .cc_valid(cc_valid),
    .cc_ready(cc_ready),
    .cc_kind(cc_kind),
    .cc_data(cc_data),
    .cc_pw(cc_pw),
    .cc_port(cc_port),
    .cc_head(cc_head),
    .cnt_cell_in(cnt_cell_in),
    .cnt_frag(cnt_frag)
  );

  logic                 cmd_valid;
  logic                 cmd_ready;
  logic [1:0]           cmd_kind;
  logic [7:0]           cmd_queue;
  logic [CELL_BITS-1:0] cmd_data;
  logic [8:0]           cmd_head;

  logic                 vct_req;
  logic                 vct_write;
  logic [15:2]          vct_addr;
  logic [31:0]          vct_wdata;
  logic                 vct_ack;
  logic [31:0]          vct_rdata;
  logic [31:0]          cnt_vc_miss;

  vc_lookup u_vc_lookup (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .init_row(init_row),
    .cc_valid(cc_valid),
    .cc_ready(cc_ready),
    .cc_kind(cc_kind),
    .cc_data(cc_data),
    .cc_pw(cc_pw),
    .cc_port(cc_port),
    .cc_head(cc_head),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_queue(cmd_queue),
    .cmd_data(cmd_data),
    .cmd_head(cmd_head),
    .vct_req(vct_req),
    .vct_write(vct_write),
    .vct_addr(vct_addr),
    .vct_wdata(vct_wdata),
    .vct_ack(vct_ack),
    .vct_rdata(vct_rdata),
    .cnt_vc_miss(cnt_vc_miss)
  );

  // buffer and dequeue
  logic                 dq_valid;
  logic [7:0]           dq_queue;
  logic                 row_valid;
  logic                 row_group;
  logic [7:0]           row_queue;
  logic [CELL_BITS-1:0] row_data0;
  logic [CELL_BITS-1:0] row_data1;
  logic [PORTS-1:0]     enq_valid;
  logic [4:0]           enq_vc;

  logic                 qst_req;
  logic                 qst_write;
  logic [15:2]          qst_addr;
  logic [31:0]          qst_wdata;
  logic                 qst_ack;
  logic [31:0]          qst_rdata;

  logic [31:0]          cnt_buf_full;
  logic [31:0]          cnt_qlimit;
  logic [31:0]          cnt_cell_enq;
  logic [31:0]          cnt_cell_deq;
  logic [9:0]           free_cells;

  buf_mgr u_buf_mgr (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_kind(cmd_kind),
    .cmd_queue(cmd_queue),
    .cmd_data(cmd_data),
    .cmd_head(cmd_head),
    .hold_done_valid(hold_done_valid),
    .hold_done_empty(hold_done_empty),
    .hold_done_head(hold_done_head),
    .hold_done_tail(hold_done_tail),
    .dq_valid(dq_valid),
    .dq_queue(dq_queue),
    .row_valid(row_valid),
    .row_group(row_group),
    .row_queue(row_queue),
    .row_data0(row_data0),
    .row_data1(row_data1),
    .enq_valid(enq_valid),
    .enq_vc(enq_vc),
    .qst_req(qst_req),
    .qst_write(qst_write),
    .qst_addr(qst_addr),
    .qst_wdata(qst_wdata),
    .qst_ack(qst_ack),
    .qst_rdata(qst_rdata),
    .init_busy(init_busy),
    .init_row(init_row),
    .cnt_buf_full(cnt_buf_full),
    .cnt_qlimit(cnt_qlimit),
    .cnt_cell_enq(cnt_cell_enq),
    .cnt_cell_deq(cnt_cell_deq),
    .free_cells(free_cells)
  );

  logic [PORTS-1:0]   deq_valid;
  logic [PORTS*5-1:0] deq_vc;

  deq_arb u_deq_arb (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .deq_valid(deq_valid),
    .deq_vc(deq_vc),
    .dq_valid(dq_valid),
    .dq_queue(dq_queue)
  );

  logic [PORTS-1:0]           cb_valid;
  logic [PORTS-1:0]           cb_first;
  logic [PORTS*5-1:0]         cb_vc;
  logic [PORTS*BEAT_BITS-1:0] cb_data;

  egress u_egress (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .row_valid(row_valid),
    .row_group(row_group),
    .row_queue(row_queue),
    .row_data0(row_data0),
    .row_data1(row_data1),
    .cb_valid(cb_valid),
    .cb_first(cb_first),
    .cb_vc(cb_vc),
    .cb_data(cb_data)
  );

  // register access
  logic        host_req;
  logic        host_write;
  logic [15:2] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        host_err;

  ahb_bridge u_ahb_bridge (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_err(host_err)
  );

  logic [PORTS-1:0]    prt_req;
  logic                prt_write;
  logic [9:0]          prt_addr;
  logic [31:0]         prt_wdata;
  logic [PORTS-1:0]    prt_ack;
  logic [PORTS*32-1:0] prt_rdata;

  cfg_bus u_cfg_bus (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .init_busy(init_busy),
    .host_req(host_req),
    .host_write(host_write),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_ack(host_ack),
    .host_rdata(host_rdata),
    .host_err(host_err),
    .pwt_req(pwt_req),
    .pwt_write(pwt_write),
    .pwt_addr(pwt_addr),
    .pwt_wdata(pwt_wdata),
    .pwt_ack(pwt_ack),
    .pwt_rdata(pwt_rdata),
    .vct_req(vct_req),
    .vct_write(vct_write),
    .vct_addr(vct_addr),
    .vct_wdata(vct_wdata),
    .vct_ack(vct_ack),
    .vct_rdata(vct_rdata),
    .qst_req(qst_req),
    .qst_write(qst_write),
    .qst_addr(qst_addr),
    .qst_wdata(qst_wdata),
    .qst_ack(qst_ack),
    .qst_rdata(qst_rdata),
    .prt_req(prt_req),
    .prt_write(prt_write),
    .prt_addr(prt_addr),
    .prt_wdata(prt_wdata),
    .prt_ack(prt_ack),
    .prt_rdata(prt_rdata),
    .cnt_pkt_in(cnt_pkt_in),
    .cnt_cw_err(cnt_cw_err),
    .cnt_cell_in(cnt_cell_in),
    .cnt_frag(cnt_frag),
    .cnt_vc_miss(cnt_vc_miss),
    .cnt_buf_full(cnt_buf_full),
    .cnt_qlimit(cnt_qlimit),
    .cnt_late(cnt_late),
    .cnt_dup(cnt_dup),
    .cnt_lost(cnt_lost),
    .cnt_cell_enq(cnt_cell_enq),
    .cnt_cell_deq(cnt_cell_deq),
    .cnt_timeout(cnt_timeout),
    .cnt_disabled(cnt_disabled),
    .free_cells(free_cells),
    .sweep_limit(sweep_limit),
    .resync_late(resync_late)
  );

  // port register bus, one stage out beside each partition and two back
  // the answer passes a second register, free to be placed in the channel, since one cycle
  // from beside a partition to cfg_bus is too short at SS
  logic [PORTS-1:0] port_req;
  logic [PORTS-1:0] port_write;
  logic [9:0]       port_addr [PORTS];
  logic [31:0]      port_wdata [PORTS];
  logic [PORTS-1:0] port_ack;
  logic [31:0]      port_rdata [PORTS];
  logic [PORTS-1:0] port_ack_q;
  logic [31:0]      port_rdata_q [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : g_port_bus
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        port_req[n] <= 1'b0;
        port_ack_q[n] <= 1'b0;
        prt_ack[n] <= 1'b0;
      end else begin
        port_req[n] <= prt_req[n];
        port_ack_q[n] <= port_ack[n];
        prt_ack[n] <= port_ack_q[n];
      end
    end

    always_ff @(posedge core_clk) begin
      port_write[n] <= prt_write;
      port_addr[n] <= prt_addr;
      port_wdata[n] <= prt_wdata;
      port_rdata_q[n] <= port_rdata[n];
      prt_rdata[n * 32 +: 32] <= port_rdata_q[n];
    end
  end

  // partitions
  pwe_port u_port0 (
    .core_clk(core_clk),
    .pclk(pclk0),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[0]),
    .cb_valid(cb_valid[0]),
    .cb_first(cb_first[0]),
    .cb_vc(cb_vc[0*5 +: 5]),
    .cb_data(cb_data[0*64 +: 64]),
    .enq_valid(enq_valid[0]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[0]),
    .deq_vc(deq_vc[0*5 +: 5]),
    .cfg_req(port_req[0]),
    .cfg_write(port_write[0]),
    .cfg_addr(port_addr[0]),
    .cfg_wdata(port_wdata[0]),
    .cfg_ack(port_ack[0]),
    .cfg_rdata(port_rdata[0]),
    .txd(txd0),
    .txsoc(txsoc0),
    .txpar(txpar0),
    .txc(txc0),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[2 +: 2]),
    .scan_out(scan_out[2 +: 2])
  );

  pwe_port u_port1 (
    .core_clk(core_clk),
    .pclk(pclk1),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[1]),
    .cb_valid(cb_valid[1]),
    .cb_first(cb_first[1]),
    .cb_vc(cb_vc[1*5 +: 5]),
    .cb_data(cb_data[1*64 +: 64]),
    .enq_valid(enq_valid[1]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[1]),
    .deq_vc(deq_vc[1*5 +: 5]),
    .cfg_req(port_req[1]),
    .cfg_write(port_write[1]),
    .cfg_addr(port_addr[1]),
    .cfg_wdata(port_wdata[1]),
    .cfg_ack(port_ack[1]),
    .cfg_rdata(port_rdata[1]),
    .txd(txd1),
    .txsoc(txsoc1),
    .txpar(txpar1),
    .txc(txc1),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[4 +: 2]),
    .scan_out(scan_out[4 +: 2])
  );

  pwe_port u_port2 (
    .core_clk(core_clk),
    .pclk(pclk2),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[2]),
    .cb_valid(cb_valid[2]),
    .cb_first(cb_first[2]),
    .cb_vc(cb_vc[2*5 +: 5]),
    .cb_data(cb_data[2*64 +: 64]),
    .enq_valid(enq_valid[2]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[2]),
    .deq_vc(deq_vc[2*5 +: 5]),
    .cfg_req(port_req[2]),
    .cfg_write(port_write[2]),
    .cfg_addr(port_addr[2]),
    .cfg_wdata(port_wdata[2]),
    .cfg_ack(port_ack[2]),
    .cfg_rdata(port_rdata[2]),
    .txd(txd2),
    .txsoc(txsoc2),
    .txpar(txpar2),
    .txc(txc2),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[6 +: 2]),
    .scan_out(scan_out[6 +: 2])
  );

  pwe_port u_port3 (
    .core_clk(core_clk),
    .pclk(pclk3),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[3]),
    .cb_valid(cb_valid[3]),
    .cb_first(cb_first[3]),
    .cb_vc(cb_vc[3*5 +: 5]),
    .cb_data(cb_data[3*64 +: 64]),
    .enq_valid(enq_valid[3]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[3]),
    .deq_vc(deq_vc[3*5 +: 5]),
    .cfg_req(port_req[3]),
    .cfg_write(port_write[3]),
    .cfg_addr(port_addr[3]),
    .cfg_wdata(port_wdata[3]),
    .cfg_ack(port_ack[3]),
    .cfg_rdata(port_rdata[3]),
    .txd(txd3),
    .txsoc(txsoc3),
    .txpar(txpar3),
    .txc(txc3),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[8 +: 2]),
    .scan_out(scan_out[8 +: 2])
  );

  pwe_port u_port4 (
    .core_clk(core_clk),
    .pclk(pclk4),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[4]),
    .cb_valid(cb_valid[4]),
    .cb_first(cb_first[4]),
    .cb_vc(cb_vc[4*5 +: 5]),
    .cb_data(cb_data[4*64 +: 64]),
    .enq_valid(enq_valid[4]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[4]),
    .deq_vc(deq_vc[4*5 +: 5]),
    .cfg_req(port_req[4]),
    .cfg_write(port_write[4]),
    .cfg_addr(port_addr[4]),
    .cfg_wdata(port_wdata[4]),
    .cfg_ack(port_ack[4]),
    .cfg_rdata(port_rdata[4]),
    .txd(txd4),
    .txsoc(txsoc4),
    .txpar(txpar4),
    .txc(txc4),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[10 +: 2]),
    .scan_out(scan_out[10 +: 2])
  );

  pwe_port u_port5 (
    .core_clk(core_clk),
    .pclk(pclk5),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[5]),
    .cb_valid(cb_valid[5]),
    .cb_first(cb_first[5]),
    .cb_vc(cb_vc[5*5 +: 5]),
    .cb_data(cb_data[5*64 +: 64]),
    .enq_valid(enq_valid[5]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[5]),
    .deq_vc(deq_vc[5*5 +: 5]),
    .cfg_req(port_req[5]),
    .cfg_write(port_write[5]),
    .cfg_addr(port_addr[5]),
    .cfg_wdata(port_wdata[5]),
    .cfg_ack(port_ack[5]),
    .cfg_rdata(port_rdata[5]),
    .txd(txd5),
    .txsoc(txsoc5),
    .txpar(txpar5),
    .txc(txc5),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[12 +: 2]),
    .scan_out(scan_out[12 +: 2])
  );

  pwe_port u_port6 (
    .core_clk(core_clk),
    .pclk(pclk6),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[6]),
    .cb_valid(cb_valid[6]),
    .cb_first(cb_first[6]),
    .cb_vc(cb_vc[6*5 +: 5]),
    .cb_data(cb_data[6*64 +: 64]),
    .enq_valid(enq_valid[6]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[6]),
    .deq_vc(deq_vc[6*5 +: 5]),
    .cfg_req(port_req[6]),
    .cfg_write(port_write[6]),
    .cfg_addr(port_addr[6]),
    .cfg_wdata(port_wdata[6]),
    .cfg_ack(port_ack[6]),
    .cfg_rdata(port_rdata[6]),
    .txd(txd6),
    .txsoc(txsoc6),
    .txpar(txpar6),
    .txc(txc6),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[14 +: 2]),
    .scan_out(scan_out[14 +: 2])
  );

  pwe_port u_port7 (
    .core_clk(core_clk),
    .pclk(pclk7),
    .rst_n(rst_n),
    .core_rst_n(port_rst_n[7]),
    .cb_valid(cb_valid[7]),
    .cb_first(cb_first[7]),
    .cb_vc(cb_vc[7*5 +: 5]),
    .cb_data(cb_data[7*64 +: 64]),
    .enq_valid(enq_valid[7]),
    .enq_vc(enq_vc),
    .deq_valid(deq_valid[7]),
    .deq_vc(deq_vc[7*5 +: 5]),
    .cfg_req(port_req[7]),
    .cfg_write(port_write[7]),
    .cfg_addr(port_addr[7]),
    .cfg_wdata(port_wdata[7]),
    .cfg_ack(port_ack[7]),
    .cfg_rdata(port_rdata[7]),
    .txd(txd7),
    .txsoc(txsoc7),
    .txpar(txpar7),
    .txc(txc7),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[16 +: 2]),
    .scan_out(scan_out[16 +: 2])
  );

  // chains 0 and 1 are stitched by the flow
  assign scan_out[1:0] = 2'b00;

endmodule
