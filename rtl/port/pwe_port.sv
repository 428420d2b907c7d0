module pwe_port
  import hopea_pkg::*;
(
  input  logic        core_clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        cb_valid,
  input  logic        cb_first,
  input  logic [4:0]  cb_vc,
  input  logic [63:0] cb_data,
  input  logic        enq_valid,
  input  logic [4:0]  enq_vc,
  output logic        deq_valid,
  output logic [4:0]  deq_vc,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic [15:0] txd,
  output logic        txsoc,
  output logic        txpar,
  output logic        txc,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

  // pin flops
  logic core_rst_q;
  logic cb_valid_q;
  logic cb_first_q;
  logic [4:0] cb_vc_q;
  logic [63:0] cb_data_q;
  logic enq_valid_q;
  logic [4:0] enq_vc_q;
  logic cfg_req_q;
  logic cfg_write_q;
  logic [9:0] cfg_addr_q;
  logic [31:0] cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      cb_valid_q <= 1'b0;
      cb_first_q <= 1'b0;
      enq_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      cb_valid_q <= cb_valid;
      cb_first_q <= cb_first;
      enq_valid_q <= enq_valid;
      cfg_req_q <= cfg_req;
    end
    cb_vc_q <= cb_vc;
    cb_data_q <= cb_data;
    enq_vc_q <= enq_vc;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // pclk reset and its flag in core_clk
  logic line_rst_n;
  logic line_up;

  reset_sync u_line_reset (
    .clk         (pclk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (line_rst_n)
  );

  sync_bit u_line_up_sync (
    .clk (core_clk),
    .d   (line_rst_n),
    .q   (line_up)
  );

  // slot count in core_clk
  logic [SLOT_BITS-1:0] slot_gray;
  logic [SLOT_BITS-1:0] slot_gray_sync;
  logic [SLOT_BITS-1:0] slot_now;

  sync_bit #(.WIDTH(SLOT_BITS)) u_slot_sync (
    .clk (core_clk),
    .d   (slot_gray),
    .q   (slot_gray_sync)
  );

  // The synchroniser holds an old or unknown count until the pclk side leaves reset, which a stopped
  // pclk delays indefinitely, so the count is held at 0 while the pclk flag is low.
  always_ff @(posedge core_clk) begin
    if (!line_up) begin
      slot_now <= '0;
    end else begin
      for (int i = 0; i < SLOT_BITS; i++) begin
        slot_now[i] <= ^(slot_gray_sync >> i);
      end
    end
  end

  // core side
  logic [PORT_VCS*32-1:0] gcra_all;
  logic [PORT_VCS*16-1:0] tat_all;
  logic [PORT_VCS*10-1:0] backlog_all;
  logic [PORT_VCS*30-1:0] vc_out_all;
  logic gcra_write;
  logic [4:0] gcra_vc;
  logic [31:0] gcra_data;
  logic depart_valid;
  logic [4:0] depart_vc;
  logic [SLOT_BITS-1:0] depart_slot;
  logic fifo_room;
  logic deq_max_clear;
  logic [7:0] deq_max;
  logic [2*CELL_BITS-1:0] cell_store_all;
  logic [1:0] write_gray;
  logic [1:0] take_gray;
  logic [1:0] free_gray;
  logic [2*SLOT_BITS-1:0] start_slot_all;
  logic [31:0] cells_hold;
  logic [31:0] idle_hold;
  logic snap_req;
  logic snap_ack;

  port_shaper u_shaper (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .scan_en      (scan_en),
    .line_up      (line_up),
    .slot_now     (slot_now),
    .enq_valid    (enq_valid_q),
    .enq_vc       (enq_vc_q),
    .gcra_write   (gcra_write),
    .gcra_vc      (gcra_vc),
    .gcra_data    (gcra_data),
    .depart_valid (depart_valid),
    .depart_vc    (depart_vc),
    .depart_slot  (depart_slot),
    .fifo_room    (fifo_room),
    .grant_valid  (deq_valid),
    .grant_vc     (deq_vc),
    .gcra_all     (gcra_all),
    .tat_all      (tat_all),
    .backlog_all  (backlog_all)
  );

  port_fifo_write u_fifo_write (
    .clk            (core_clk),
    .rst_n          (core_rst_q),
    .scan_en        (scan_en),
    .line_up        (line_up),
    .cb_valid       (cb_valid_q),
    .cb_first       (cb_first_q),
    .cb_vc          (cb_vc_q),
    .cb_data        (cb_data_q),
    .vc_out_all     (vc_out_all),
    .grant_valid    (deq_valid),
    .take_gray      (take_gray),
    .free_gray      (free_gray),
    .start_slot_all (start_slot_all),
    .deq_max_clear  (deq_max_clear),
    .cell_store_all (cell_store_all),
    .write_gray     (write_gray),
    .fifo_room      (fifo_room),
    .depart_valid   (depart_valid),
    .depart_vc      (depart_vc),
    .depart_slot    (depart_slot),
    .deq_max        (deq_max)
  );

  port_regs u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .scan_en       (scan_en),
    .cfg_req       (cfg_req_q),
    .cfg_write     (cfg_write_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .gcra_all      (gcra_all),
    .tat_all       (tat_all),
    .backlog_all   (backlog_all),
    .depart_valid  (depart_valid),
    .depart_vc     (depart_vc),
    .line_up       (line_up),
    .deq_max       (deq_max),
    .slot_now      (slot_now),
    .cells_hold    (cells_hold),
    .idle_hold     (idle_hold),
    .snap_ack      (snap_ack),
    .snap_req      (snap_req),
    .vc_out_all    (vc_out_all),
    .gcra_write    (gcra_write),
    .gcra_vc       (gcra_vc),
    .gcra_data     (gcra_data),
    .deq_max_clear (deq_max_clear)
  );

  // pclk side
  logic [17:0] high_word;
  logic [17:0] low_word;

  port_line u_line (
    .clk            (pclk),
    .rst_n          (line_rst_n),
    .scan_en        (scan_en),
    .cell_store_all (cell_store_all),
    .write_gray     (write_gray),
    .snap_req       (snap_req),
    .take_gray      (take_gray),
    .free_gray      (free_gray),
    .start_slot_all (start_slot_all),
    .slot_gray      (slot_gray),
    .high_word      (high_word),
    .low_word       (low_word),
    .cells_hold     (cells_hold),
    .idle_hold      (idle_hold),
    .snap_ack       (snap_ack)
  );

  port_lane u_lane (
    .clk       (pclk),
    .rst_n     (line_rst_n),
    .high_word (high_word),
    .low_word  (low_word),
    .txd       (txd),
    .txsoc     (txsoc),
    .txpar     (txpar),
    .txc       (txc)
  );

endmodule
