module port_regs
  import hopea_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [9:0]              cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [31:0]             cfg_rdata,
  input  logic [PORT_VCS*32-1:0]  gcra_all,
  input  logic [PORT_VCS*16-1:0]  tat_all,
  input  logic [PORT_VCS*10-1:0]  backlog_all,
  input  logic                    depart_valid,
  input  logic [4:0]              depart_vc,
  input  logic                    line_up,
  input  logic [7:0]              deq_max,
  input  logic [SLOT_BITS-1:0]    slot_now,
  input  logic [31:0]             cells_hold,
  input  logic [31:0]             idle_hold,
  input  logic                    snap_ack,
  output logic                    snap_req,
  output logic [PORT_VCS*30-1:0]  vc_out_all,
  output logic                    gcra_write,
  output logic [4:0]              gcra_vc,
  output logic [31:0]             gcra_data,
  output logic                    deq_max_clear
);

  localparam int GROUPS = (PORT_VCS + 7) / 8;
  localparam int VC_BITS = $clog2(PORT_VCS);
  localparam int GROUP_BITS = $clog2(GROUPS);

  localparam logic [9:0] PORT_STATUS = 10'h200;
  localparam logic [9:0] DEQ_MAX = 10'h201;
  localparam logic [9:0] CELLS_SENT = 10'h202;
  localparam logic [9:0] IDLE_SENT = 10'h203;
  localparam logic [9:0] SLOT_COUNT = 10'h204;

  // decode
  logic [4:0] vc;
  logic [1:0] word;
  logic vc_space;
  logic vc_write;

  assign vc = cfg_addr[6:2];
  assign word = cfg_addr[1:0];
  assign vc_space = cfg_addr[9:7] == 3'd0 && int'(vc) < PORT_VCS;
  assign vc_write = cfg_req && cfg_write && vc_space;

  // VC_OUT table, one clock gate per VC
  wire [PORT_VCS-1:0][29:0] vc_out;
  logic [PORT_VCS-1:0] out_enable;

  always_comb begin
    for (int v = 0; v < PORT_VCS; v++) begin
      out_enable[v] = !rst_n || (vc_write && word == 2'd0 && int'(vc) == v);
    end
  end

  for (genvar number = 0; number < PORT_VCS; number++) begin : g_vc_out
    logic out_clk;
    logic [29:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (out_enable[number]),
      .test_enable (scan_en),
      .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        stored <= 30'd0;
      end else begin
        stored <= cfg_wdata[29:0];
      end
    end

    assign vc_out[number] = stored;
  end

  always_comb begin
    for (int v = 0; v < PORT_VCS; v++) begin
      vc_out_all[v*30 +: 30] = vc_out[v];
    end
  end

  // writes to the shaper and DEQ_MAX
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gcra_write <= 1'b0;
      deq_max_clear <= 1'b0;
    end else begin
      gcra_write <= vc_write && word == 2'd1;
      deq_max_clear <= cfg_req && cfg_write && cfg_addr == DEQ_MAX;
    end
    gcra_vc <= vc;
    gcra_data <= cfg_wdata;
  end

  // cells sent per VC
  wire [PORT_VCS-1:0][31:0] vc_sent;
  logic sent_read;
  logic sent_low;
  logic sent_step;
  logic [4:0] sent_vc_read;
  logic [4:0] sent_vc_low;
  logic [4:0] sent_vc;
  logic [31:0] sent_old;
  logic [15:0] sent_high_old;
  logic [15:0] sent_low_new;
  logic sent_carry;
  logic [31:0] sent_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_read <= 1'b0;
      sent_low <= 1'b0;
      sent_step <= 1'b0;
    end else begin
      sent_read <= depart_valid;
      sent_low <= sent_read;
      sent_step <= sent_low;
    end
    sent_vc_read <= depart_vc;
    sent_old <= vc_sent[depart_vc[VC_BITS-1:0]];
    sent_vc_low <= sent_vc_read;
    sent_high_old <= sent_old[31:16];
    sent_low_new <= sent_old[15:0] + 16'd1;
    sent_carry <= sent_old[15:0] == 16'hffff;
    sent_vc <= sent_vc_low;
    sent_value <= {sent_high_old + {15'd0, sent_carry}, sent_low_new};
  end

  logic [PORT_VCS-1:0] sent_enable;

  always_comb begin
    for (int v = 0; v < PORT_VCS; v++) begin
      sent_enable[v] = !rst_n || (sent_step && int'(sent_vc) == v);
    end
  end

  for (genvar number = 0; number < PORT_VCS; number++) begin : g_vc_sent
    logic sent_clk;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sent_enable[number]),
      .test_enable (scan_en),
      .gclk        (sent_clk)
    );

    always_ff @(posedge sent_clk) begin
      if (!rst_n) begin
        stored <= 32'd0;
      end else begin
        stored <= sent_value;
      end
    end

    assign vc_sent[number] = stored;
  end

  // line counters, copied whole from the pclk side
  logic [31:0] cells_sent;
  logic [31:0] idle_sent;
  logic snap_sync;

  sync_bit u_snap_sync (
    .clk (clk),
    .d   (snap_ack),
    .q   (snap_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_sent <= 32'd0;
      idle_sent <= 32'd0;
      snap_req <= 1'b0;
    end else if (line_up && snap_sync == snap_req) begin
      cells_sent <= cells_hold;
      idle_sent <= idle_hold;
      snap_req <= !snap_req;
    end
  end

  // read, first stage per group of eight VCs
  function automatic logic [31:0] vc_word(input int v, input logic [1:0] index);
    if (v >= PORT_VCS) begin
      return 32'd0;
    end
    case (index)
      2'd0: return {2'b00, vc_out[v]};
      2'd1: return gcra_all[v*32 +: 32];
      2'd2: return {6'd0, backlog_all[v*10 +: 10], tat_all[v*16 +: 16]};
      default: return vc_sent[v];
    endcase
  endfunction

  logic read_step;
  logic [31:0] group_word [GROUPS];
  logic [1:0] read_group;
  logic read_vc;
  logic [31:0] port_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_step <= 1'b0;
    end else begin
      read_step <= cfg_req;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] <= vc_word(g * 8 + int'(vc[2:0]), word);
    end
    read_group <= vc[4:3];
    read_vc <= vc_space;
    case (cfg_addr)
      PORT_STATUS: port_word <= {31'd0, line_up};
      DEQ_MAX: port_word <= {24'd0, deq_max};
      CELLS_SENT: port_word <= cells_sent;
      IDLE_SENT: port_word <= idle_sent;
      SLOT_COUNT: port_word <= {16'd0, slot_now};
      default: port_word <= 32'd0;
    endcase
  end

  // read, second stage and acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= read_step;
    end
    if (read_vc) begin
      cfg_rdata <= group_word[read_group[GROUP_BITS-1:0]];
    end else begin
      cfg_rdata <= port_word;
    end
  end

endmodule
