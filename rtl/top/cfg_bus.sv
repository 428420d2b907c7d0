module cfg_bus (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         init_busy,

  input  logic         host_req,
  input  logic         host_write,
  input  logic [15:2]  host_addr,
  input  logic [31:0]  host_wdata,
  output logic         host_ack,
  output logic [31:0]  host_rdata,
  output logic         host_err,

  output logic         pwt_req,
  output logic         pwt_write,
  output logic [15:2]  pwt_addr,
  output logic [31:0]  pwt_wdata,
  input  logic         pwt_ack,
  input  logic [31:0]  pwt_rdata,

  output logic         vct_req,
  output logic         vct_write,
  output logic [15:2]  vct_addr,
  output logic [31:0]  vct_wdata,
  input  logic         vct_ack,
  input  logic [31:0]  vct_rdata,

  output logic         qst_req,
  output logic         qst_write,
  output logic [15:2]  qst_addr,
  output logic [31:0]  qst_wdata,
  input  logic         qst_ack,
  input  logic [31:0]  qst_rdata,

  output logic [7:0]   prt_req,
  output logic         prt_write,
  output logic [9:0]   prt_addr,
  output logic [31:0]  prt_wdata,
  input  logic [7:0]   prt_ack,
  input  logic [255:0] prt_rdata,

  input  logic [31:0]  cnt_pkt_in,
  input  logic [31:0]  cnt_cw_err,
  input  logic [31:0]  cnt_cell_in,
  input  logic [31:0]  cnt_frag,
  input  logic [31:0]  cnt_vc_miss,
  input  logic [31:0]  cnt_buf_full,
  input  logic [31:0]  cnt_qlimit,
  input  logic [31:0]  cnt_late,
  input  logic [31:0]  cnt_dup,
  input  logic [31:0]  cnt_lost,
  input  logic [31:0]  cnt_cell_enq,
  input  logic [31:0]  cnt_cell_deq,
  input  logic [31:0]  cnt_timeout,
  input  logic [31:0]  cnt_disabled,
  input  logic [9:0]   free_cells,

  output logic [15:0]  sweep_limit,
  output logic [7:0]   resync_late
);

  localparam logic [31:0] ID_VALUE = 32'h48505745;
  localparam logic [9:0] PORT_STATUS_WORD = 10'h200;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    COLLECT
  } state_t;

  state_t      state;
  logic        write_q;
  logic [15:2] addr_q;
  logic [31:0] wdata_q;

  assign pwt_write = write_q;
  assign pwt_addr = addr_q;
  assign pwt_wdata = wdata_q;
  assign vct_write = write_q;
  assign vct_addr = addr_q;
  assign vct_wdata = wdata_q;
  assign qst_write = write_q;
  assign qst_addr = addr_q;
  assign qst_wdata = wdata_q;

  // address decode
  logic [3:0]  region;
  logic [9:0]  word;
  logic        to_port;
  logic        to_pwt;
  logic        to_vct;
  logic        to_qst;
  logic        to_global;
  logic        counter_word;
  logic        global_hit;
  logic        is_status;

  assign region = addr_q[15:12];
  assign word = addr_q[11:2];
  assign to_port = addr_q[15];
  assign to_pwt = region == 4'h1 && !addr_q[11];
  assign to_vct = region == 4'h2 && addr_q[11:10] != 2'b11;
  assign to_qst = region == 4'h3 && !addr_q[11];
  assign to_global = region == 4'h0;
  assign counter_word = word >= 10'h008 && word <= 10'h015;
  assign global_hit = to_global && (word <= 10'h004 || counter_word);
  assign is_status = to_global && word == 10'h001;

  // global read data
  logic [31:0] global_rdata;

  always_comb begin
    case (word[4:0])
      5'h00: global_rdata = ID_VALUE;
      5'h02: global_rdata = {16'd0, sweep_limit};
      5'h03: global_rdata = {24'd0, resync_late};
      5'h04: global_rdata = {22'd0, free_cells};
      5'h08: global_rdata = cnt_pkt_in;
      5'h09: global_rdata = cnt_cw_err;
      5'h0A: global_rdata = cnt_cell_in;
      5'h0B: global_rdata = cnt_frag;
      5'h0C: global_rdata = cnt_vc_miss;
      5'h0D: global_rdata = cnt_buf_full;
      5'h0E: global_rdata = cnt_qlimit;
      5'h0F: global_rdata = cnt_late;
      5'h10: global_rdata = cnt_dup;
      5'h11: global_rdata = cnt_lost;
      5'h12: global_rdata = cnt_cell_enq;
      5'h13: global_rdata = cnt_cell_deq;
      5'h14: global_rdata = cnt_timeout;
      5'h15: global_rdata = cnt_disabled;
      default: global_rdata = 32'd0;
    endcase
  end

  // port answers
  logic        port_answer;
  logic [31:0] port_rdata;
  logic [7:0]  port_running;

  always_comb begin
    port_rdata = 32'd0;
    for (int n = 0; n < 8; n++) begin
      if (prt_ack[n]) begin
        port_rdata = port_rdata | prt_rdata[32 * n +: 32];
      end
      port_running[n] = prt_rdata[32 * n];
    end
  end

  assign port_answer = |prt_ack;

  // target answers
  logic [31:0] target_rdata;

  always_comb begin
    target_rdata = port_rdata;
    if (pwt_ack) begin
      target_rdata = target_rdata | pwt_rdata;
    end
    if (vct_ack) begin
      target_rdata = target_rdata | vct_rdata;
    end
    if (qst_ack) begin
      target_rdata = target_rdata | qst_rdata;
    end
  end

  // request sequence
  logic [7:0] pending;
  logic [7:0] running;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= IDLE;
      host_ack <= 1'b0;
      pwt_req <= 1'b0;
      vct_req <= 1'b0;
      qst_req <= 1'b0;
      prt_req <= 8'd0;
      sweep_limit <= 16'd0;
      resync_late <= 8'd0;
    end else begin
      host_ack <= 1'b0;
      pwt_req <= 1'b0;
      vct_req <= 1'b0;
      qst_req <= 1'b0;
      prt_req <= 8'd0;

      case (state)
        IDLE: begin
          if (host_req) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (init_busy) begin
            host_ack <= 1'b1;
            state <= IDLE;
          end else if (is_status && !write_q) begin
            prt_req <= 8'hFF;
            state <= COLLECT;
          end else if (global_hit) begin
            host_ack <= 1'b1;
            state <= IDLE;
            if (write_q && word == 10'h002) begin
              sweep_limit <= wdata_q[15:0];
            end
            if (write_q && word == 10'h003) begin
              resync_late <= wdata_q[7:0];
            end
          end else if (to_port) begin
            prt_req[addr_q[14:12]] <= 1'b1;
            state <= WAIT;
          end else if (to_pwt) begin
            pwt_req <= 1'b1;
            state <= WAIT;
          end else if (to_vct) begin
            vct_req <= 1'b1;
            state <= WAIT;
          end else if (to_qst) begin
            qst_req <= 1'b1;
            state <= WAIT;
          end else begin
            host_ack <= 1'b1;
            state <= IDLE;
          end
        end

        WAIT: begin
          if (pwt_ack || vct_ack || qst_ack || port_answer) begin
            host_ack <= 1'b1;
            state <= IDLE;
          end
        end

        COLLECT: begin
          if ((pending & ~prt_ack) == 8'd0) begin
            host_ack <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == IDLE && host_req) begin
      write_q <= host_write;
      addr_q <= host_addr;
      wdata_q <= host_wdata;
    end

    if (state == DECODE) begin
      pending <= 8'hFF;
      running <= 8'd0;
      host_err <= init_busy || !(global_hit || to_port || to_pwt || to_vct || to_qst);
      host_rdata <= global_hit && !write_q ? global_rdata : 32'd0;
      prt_write <= write_q;
      prt_addr <= is_status ? PORT_STATUS_WORD : word;
      prt_wdata <= wdata_q;
    end

    if (state == WAIT) begin
      host_rdata <= target_rdata;
    end

    if (state == COLLECT) begin
      pending <= pending & ~prt_ack;
      running <= running | (prt_ack & port_running);
      host_rdata <= {16'd0, running | (prt_ack & port_running), 7'd0, !init_busy};
    end
  end

endmodule
