module buf_mgr
  import hopea_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 cmd_valid,
  output logic                 cmd_ready,
  input  logic [1:0]           cmd_kind,
  input  logic [7:0]           cmd_queue,
  input  logic [CELL_BITS-1:0] cmd_data,
  input  logic [8:0]           cmd_head,

  output logic                 hold_done_valid,
  output logic                 hold_done_empty,
  output logic [8:0]           hold_done_head,
  output logic [8:0]           hold_done_tail,

  input  logic                 dq_valid,
  input  logic [7:0]           dq_queue,

  output logic                 row_valid,
  output logic                 row_group,
  output logic [7:0]           row_queue,
  output logic [CELL_BITS-1:0] row_data0,
  output logic [CELL_BITS-1:0] row_data1,

  output logic [PORTS-1:0]     enq_valid,
  output logic [4:0]           enq_vc,

  input  logic                 qst_req,
  input  logic                 qst_write,
  input  logic [15:2]          qst_addr,
  input  logic [31:0]          qst_wdata,
  output logic                 qst_ack,
  output logic [31:0]          qst_rdata,

  input  logic                 init_busy,
  input  logic [7:0]           init_row,

  output logic [31:0]          cnt_buf_full,
  output logic [31:0]          cnt_qlimit,
  output logic [31:0]          cnt_cell_enq,
  output logic [31:0]          cnt_cell_deq,
  output logic [9:0]           free_cells
);

  typedef struct packed {
    logic [9:0]  unused;
    logic [15:0] drops;
    logic [9:0]  limit;
    logic [9:0]  count;
    logic [8:0]  tail;
    logic [8:0]  head;
  } queue_state_t;

  typedef struct packed {
    logic [13:0] unused;
    logic        last;
    logic [7:0]  queue_number;
    logic [8:0]  next;
  } link_entry_t;

  typedef enum logic [1:0] {
    STEP_FETCH,
    STEP_LOAD,
    STEP_ISSUE
  } walk_step_t;

  // dequeue stages
  logic         deq_fetch;
  logic [7:0]   deq_fetch_queue;
  logic         deq_update;
  logic [7:0]   deq_update_queue;
  logic [8:0]   deq_cell;
  logic [9:0]   deq_count;
  queue_state_t qs_now;
  link_entry_t  link_now;

  // free list
  logic        alloc_en;
  logic        alloc_group;
  logic [8:0]  alloc_cell;
  logic        free_en;
  logic [8:0]  free_cell;
  logic [1:0]  spare_valid;
  logic [15:0] spare_row;
  logic        buffer_full;

  store_free_list u_free_list (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .alloc_en    (alloc_en),
    .alloc_cell  (alloc_cell),
    .free_en     (free_en),
    .free_cell   (free_cell),
    .spare_valid (spare_valid),
    .spare_row   (spare_row),
    .free_cells  (free_cells)
  );

  // a cell accepted while a dequeue reads its row goes to the other group
  assign buffer_full = spare_valid == 2'b00;
  assign alloc_group = deq_fetch ? !qs_now.head[8] : !spare_valid[0];
  assign alloc_cell = alloc_group ? {1'b1, spare_row[15:8]} : {1'b0, spare_row[7:0]};

  // command accept
  logic cmd_take;
  logic cmd_cell;
  logic cell_store;
  logic cell_full;

  assign cmd_take = cmd_valid && cmd_ready;
  assign cmd_cell = cmd_kind == CMD_LINK || cmd_kind == CMD_HOLD;
  assign cell_store = cmd_take && cmd_cell && !buffer_full;
  assign cell_full = cmd_take && cmd_cell && buffer_full;
  assign alloc_en = cell_store;

  // pending command
  logic       op_valid;
  logic [1:0] op_kind;
  logic [7:0] op_queue;
  logic [8:0] op_cell;
  logic [8:0] op_next;
  logic       op_last;
  walk_step_t op_step;

  logic qs_free;
  logic link_free;
  logic op_link;
  logic op_hold;
  logic op_release;
  logic link_issue;
  logic hold_step;
  logic walk_fetch;
  logic walk_load;
  logic walk_issue;
  logic append_issue;
  logic op_done;

  // an append never reads queue state in a dequeue's first two cycles, so the dequeue write-back
  // cannot fall between the append's read and its commit (a read and write in one cycle is bypassed).
  assign qs_free = !dq_valid && !deq_fetch;
  assign link_free = !deq_fetch;
  assign op_link = op_valid && op_kind == CMD_LINK;
  assign op_hold = op_valid && (op_kind == CMD_HOLD || op_kind == CMD_HOLD_END);
  assign op_release = op_valid && op_kind == CMD_RELEASE;

  assign link_issue = op_link && qs_free;
  assign hold_step = op_hold && link_free;
  assign walk_fetch = op_release && op_step == STEP_FETCH && link_free;
  assign walk_load = op_release && op_step == STEP_LOAD;
  assign walk_issue = op_release && op_step == STEP_ISSUE && qs_free;
  assign append_issue = link_issue || walk_issue;
  assign op_done = link_issue || hold_step || (walk_issue && op_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      op_valid <= 1'b0;
      op_step <= STEP_FETCH;
    end else if (cmd_take) begin
      op_valid <= !cell_full;
      op_step <= STEP_FETCH;
    end else begin
      if (op_done) begin
        op_valid <= 1'b0;
      end
      if (walk_fetch || walk_issue) begin
        op_step <= STEP_LOAD;
      end
      if (walk_load) begin
        op_step <= STEP_ISSUE;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_take) begin
      op_kind <= cmd_kind;
      op_queue <= cmd_queue;
      op_cell <= cmd_kind == CMD_RELEASE ? cmd_head : alloc_cell;
    end
    if (walk_load) begin
      op_queue <= link_now.queue_number;
      op_next <= link_now.next;
      op_last <= link_now.last;
    end
    if (walk_issue) begin
      op_cell <= op_next;
    end
  end

  // ready is computed a cycle early and stays low after an accept, and after a dequeue start it also
  // needs a free row in both groups and no accept two cycles back, so that the cell avoids the group
  // being read.
  logic cmd_took;
  logic bank_clear;

  assign bank_clear = !dq_valid || (spare_valid == 2'b11 && !cmd_took);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_ready <= 1'b0;
      cmd_took <= 1'b0;
    end else begin
      cmd_ready <= !init_busy && !cmd_take && bank_clear && (!op_valid || op_done);
      cmd_took <= cmd_take;
    end
  end

  // held chain
  logic       chain_open;
  logic [8:0] chain_head;
  logic [8:0] chain_tail;
  logic [7:0] chain_queue;
  logic       chain_write;

  assign chain_write = hold_step && chain_open;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chain_open <= 1'b0;
      hold_done_valid <= 1'b0;
    end else begin
      hold_done_valid <= hold_step && op_kind == CMD_HOLD_END;
      if (hold_step) begin
        chain_open <= op_kind == CMD_HOLD;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (hold_step && op_kind == CMD_HOLD) begin
      chain_tail <= op_cell;
      chain_queue <= op_queue;
      if (!chain_open) begin
        chain_head <= op_cell;
      end
    end
    if (hold_step && op_kind == CMD_HOLD_END) begin
      hold_done_empty <= !chain_open;
      hold_done_head <= chain_head;
      hold_done_tail <= chain_tail;
    end
  end

  // append stages
  // the tail's link entry is written before the limit decision, because a tail's next pointer is
  // only read by the dequeue that empties the queue, which discards it.
  // the queue state is written one cycle later from registers to keep the limit compare away from
  // the register file output.
  logic         append_valid;
  logic [7:0]   append_queue;
  logic [8:0]   append_cell;
  logic         append_empty;
  logic         commit_valid;
  logic [7:0]   commit_queue;
  logic [8:0]   commit_cell;
  queue_state_t commit_state;
  logic         commit_full;
  logic         commit_link;
  logic         commit_drop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      append_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      append_valid <= append_issue;
      commit_valid <= append_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    append_queue <= op_queue;
    append_cell <= op_cell;
    commit_queue <= append_queue;
    commit_cell <= append_cell;
    commit_state <= qs_now;
  end

  assign append_empty = qs_now.count == 10'd0;
  assign commit_full = commit_state.count >= commit_state.limit;
  assign commit_link = commit_valid && !commit_full;
  assign commit_drop = commit_valid && commit_full;

  assign free_en = commit_drop || deq_update;
  assign free_cell = deq_update ? deq_cell : commit_cell;

  // dequeue pipeline
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_fetch <= 1'b0;
      deq_update <= 1'b0;
    end else begin
      deq_fetch <= dq_valid;
      deq_update <= deq_fetch;
    end
  end

  always_ff @(posedge core_clk) begin
    deq_fetch_queue <= dq_queue;
    deq_update_queue <= deq_fetch_queue;
    deq_cell <= qs_now.head;
    deq_count <= qs_now.count;
    // a dequeue that reads one cycle after an append of its queue misses that append's count, while
    // its head is unaffected because the queue already held the cell being dequeued.
    if (commit_link && commit_queue == deq_fetch_queue) begin
      deq_count <= qs_now.count + 10'd1;
    end
  end

  // host access
  logic       host_pending;
  logic       host_write;
  logic       host_word;
  logic [7:0] host_queue;
  logic [9:0] host_limit;
  logic       host_read_go;
  logic       host_write_go;
  logic       host_skip;
  logic       host_read_wait;

  assign host_read_go = host_pending && !host_write && !dq_valid && !append_issue && !init_busy;
  assign host_write_go = host_pending && host_write && !host_word && !deq_update && !commit_valid && !init_busy;
  assign host_skip = host_pending && host_write && host_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_pending <= 1'b0;
      host_read_wait <= 1'b0;
      qst_ack <= 1'b0;
    end else begin
      if (qst_req) begin
        host_pending <= 1'b1;
      end else if (host_read_go || host_write_go || host_skip) begin
        host_pending <= 1'b0;
      end
      host_read_wait <= host_read_go;
      qst_ack <= host_read_wait || host_write_go || host_skip;
    end
  end

  always_ff @(posedge core_clk) begin
    if (qst_req) begin
      host_write <= qst_write;
      host_word <= qst_addr[2];
      host_queue <= qst_addr[10:3];
      host_limit <= qst_wdata[25:16];
    end
    if (!host_read_wait) begin
      qst_rdata <= 32'd0;
    end else if (host_word) begin
      qst_rdata <= {16'd0, qs_now.drops};
    end else begin
      qst_rdata <= {6'd0, qs_now.limit, 6'd0, qs_now.count};
    end
  end

  // queue state read port
  logic         qs_read;
  logic [7:0]   qs_read_queue;
  logic         qs_read_file;
  logic [127:0] qs_read_data;
  queue_state_t qs_raw;

  assign qs_read = dq_valid || append_issue || host_read_go;

  always_comb begin
    if (dq_valid) begin
      qs_read_queue = dq_queue;
    end else if (append_issue) begin
      qs_read_queue = op_queue;
    end else begin
      qs_read_queue = host_queue;
    end
  end

  always_ff @(posedge core_clk) begin
    qs_read_file <= qs_read_queue[7];
  end

  assign qs_raw = qs_read_file ? qs_read_data[127:64] : qs_read_data[63:0];

  // queue state write port
  logic         qs_write;
  logic [7:0]   qs_write_queue;
  queue_state_t qs_write_data;
  queue_state_t qs_write_mask;

  always_comb begin
    qs_write = 1'b0;
    qs_write_queue = host_queue;
    qs_write_data = '0;
    qs_write_mask = '0;
    if (init_busy) begin
      qs_write = 1'b1;
      qs_write_queue = {1'b0, init_row[6:0]};
      qs_write_mask = '1;
    end else if (deq_update) begin
      qs_write = 1'b1;
      qs_write_queue = deq_update_queue;
      qs_write_data.head = link_now.next;
      qs_write_data.count = deq_count - 10'd1;
      qs_write_mask.head = '1;
      qs_write_mask.count = '1;
    end else if (commit_valid) begin
      qs_write = 1'b1;
      qs_write_queue = commit_queue;
      qs_write_data = commit_state;
      if (commit_full) begin
        qs_write_data.drops = commit_state.drops + 16'd1;
      end else begin
        qs_write_data.tail = commit_cell;
        qs_write_data.count = commit_state.count + 10'd1;
      end
      if (!commit_full && commit_state.count == 10'd0) begin
        qs_write_data.head = commit_cell;
      end
      qs_write_mask.head = '1;
      qs_write_mask.tail = '1;
      qs_write_mask.count = '1;
      qs_write_mask.drops = '1;
    end else if (host_write_go) begin
      qs_write = 1'b1;
      qs_write_data.limit = host_limit;
      qs_write_mask.limit = '1;
    end
  end

  // same-cycle bypass
  // the register file returns the old word when a row is read and written in one cycle, so the
  // written fields are kept for one cycle and merged over the read data.
  queue_state_t qs_bypass_data;
  queue_state_t qs_bypass_mask;

  always_ff @(posedge core_clk) begin
    qs_bypass_data <= qs_write_data;
    if (qs_read && qs_write && qs_read_queue == qs_write_queue) begin
      qs_bypass_mask <= qs_write_mask;
    end else begin
      qs_bypass_mask <= '0;
    end
  end

  assign qs_now = (qs_raw & ~qs_bypass_mask) | (qs_bypass_data & qs_bypass_mask);

  for (genvar file = 0; file < 2; file++) begin : g_qs
    rf_queue_state u_rf (
      .clk     (core_clk),
      .rd_en   (qs_read && qs_read_queue[7] == 1'(file)),
      .rd_addr (qs_read_queue[6:0]),
      .rd_data (qs_read_data[file * 64 +: 64]),
      .wr_en   (qs_write && (init_busy || qs_write_queue[7] == 1'(file))),
      .wr_addr (qs_write_queue[6:0]),
      .wr_data (qs_write_data),
      .wr_mask (qs_write_mask)
    );
  end

  // link memory port
  logic        link_read;
  logic        link_write;
  logic [8:0]  link_cell;
  link_entry_t link_write_data;
  logic        link_read_group;
  logic [63:0] link_read_data;

  always_comb begin
    link_read = 1'b0;
    link_write = 1'b0;
    link_cell = op_cell;
    link_write_data = '0;
    if (deq_fetch) begin
      link_read = 1'b1;
      link_cell = qs_now.head;
    end else if (append_valid && !append_empty) begin
      link_write = 1'b1;
      link_cell = qs_now.tail;
      link_write_data.queue_number = append_queue;
      link_write_data.next = append_cell;
    end else if (chain_write) begin
      link_write = 1'b1;
      link_cell = chain_tail;
      link_write_data.last = op_kind == CMD_HOLD_END;
      link_write_data.queue_number = chain_queue;
      link_write_data.next = op_kind == CMD_HOLD_END ? 9'd0 : op_cell;
    end else if (walk_fetch) begin
      link_read = 1'b1;
    end else if (op_release && op_step == STEP_ISSUE && !op_last) begin
      // read on every waiting cycle to keep the arbiter off the link port, only the read made in
      // the issue cycle is loaded
      link_read = 1'b1;
      link_cell = op_next;
    end
  end

  always_ff @(posedge core_clk) begin
    link_read_group <= link_cell[8];
  end

  assign link_now = link_read_group ? link_read_data[63:32] : link_read_data[31:0];

  for (genvar group = 0; group < 2; group++) begin : g_link
    sram_link u_link (
      .clk     (core_clk),
      .ce      ((link_read || link_write) && link_cell[8] == 1'(group)),
      .we      (link_write),
      .addr    (link_cell[7:0]),
      .wr_data (link_write_data),
      .rd_data (link_read_data[group * 32 +: 32])
    );
  end

  // cell banks
  // a cell is one row across the four stripes of its group, and the last stripe holds bytes 48..51
  // in its upper 32 bits.
  logic [1:0]    bank_read;
  logic [1:0]    bank_write;
  logic [15:0]   bank_row;
  logic [511:0]  bank_write_data;
  logic [1023:0] bank_read_data;

  assign bank_write_data = {cmd_data, 96'd0};

  for (genvar group = 0; group < 2; group++) begin : g_group
    assign bank_read[group] = deq_fetch && qs_now.head[8] == 1'(group);
    assign bank_write[group] = cell_store && alloc_group == 1'(group);
    assign bank_row[group * 8 +: 8] = bank_read[group] ? qs_now.head[7:0] : spare_row[group * 8 +: 8];

    for (genvar stripe = 0; stripe < 4; stripe++) begin : g_stripe
      sram_bank u_bank (
        .clk     (core_clk),
        .ce      (bank_read[group] || bank_write[group]),
        .we      (bank_write[group]),
        .addr    (bank_row[group * 8 +: 8]),
        .wr_data (bank_write_data[511 - stripe * 128 -: 128]),
        .rd_data (bank_read_data[group * 512 + 384 - stripe * 128 +: 128])
      );
    end
  end

  assign row_valid = deq_update;
  assign row_group = deq_cell[8];
  assign row_queue = deq_update_queue;
  assign row_data0 = bank_read_data[511 -: CELL_BITS];
  assign row_data1 = bank_read_data[1023 -: CELL_BITS];

  // enqueue events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enq_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        enq_valid[port] <= commit_link && commit_queue[7:5] == 3'(port);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    enq_vc <= commit_queue[4:0];
  end

  // counters
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cnt_buf_full <= '0;
      cnt_qlimit <= '0;
      cnt_cell_enq <= '0;
      cnt_cell_deq <= '0;
    end else begin
      cnt_buf_full <= cnt_buf_full + 32'(cell_full);
      cnt_qlimit <= cnt_qlimit + 32'(commit_drop);
      cnt_cell_enq <= cnt_cell_enq + 32'(|enq_valid);
      cnt_cell_deq <= cnt_cell_deq + 32'(deq_update);
    end
  end

endmodule
