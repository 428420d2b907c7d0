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

  // register file word, bits 63:54 unused
  typedef struct packed {
    logic [15:0] drops;
    logic [9:0]  limit;
    logic [9:0]  count;
    logic [8:0]  tail;
    logic [8:0]  head;
  } queue_state_t;

  typedef struct packed {
    logic drops;
    logic limit;
    logic count;
    logic tail;
    logic head;
  } field_set_t;

  typedef struct packed {
    logic [13:0] unused;
    logic        last;
    logic [7:0]  queue_number;
    logic [8:0]  next;
  } link_entry_t;

  typedef enum logic {
    STEP_FETCH,
    STEP_ISSUE
  } walk_step_t;

  function automatic queue_state_t field_bits(input field_set_t fields);
    queue_state_t bits;
    bits.drops = {16{fields.drops}};
    bits.limit = {10{fields.limit}};
    bits.count = {10{fields.count}};
    bits.tail = {9{fields.tail}};
    bits.head = {9{fields.head}};
    return bits;
  endfunction

  function automatic queue_state_t merge_fields(input queue_state_t base, input queue_state_t update,
                                                input field_set_t fields);
    queue_state_t mask;
    mask = field_bits(fields);
    return (base & ~mask) | (update & mask);
  endfunction

  // dequeue and append stages
  logic         deq_fetch;
  logic         deq_link;
  logic         deq_write;
  logic [7:0]   deq_link_queue;
  logic [7:0]   deq_write_queue;
  logic [8:0]   deq_cell;
  logic [9:0]   deq_count;
  logic [1:0]   fetch_file;
  logic [8:0]   fetch_head;
  link_entry_t  link_now;
  logic         append_load;
  logic         append_commit;

  // queue state as read, merged and held
  logic [127:0] qs_read_data;
  queue_state_t qs_raw;
  queue_state_t qs_loaded;
  queue_state_t qs_held;
  logic         commit_full;
  logic         commit_empty;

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

  assign buffer_full = spare_valid == 2'b00;
  assign alloc_group = !spare_valid[0];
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
  walk_step_t op_step;

  // release walk entry
  link_entry_t walk_entry;
  link_entry_t entry_now;
  logic        walk_fresh;
  logic [7:0]  issue_queue;

  logic append_ready;
  logic link_free;
  logic append_link;
  logic op_link;
  logic op_hold;
  logic op_release;
  logic link_issue;
  logic hold_step;
  logic walk_fetch;
  logic walk_issue;
  logic append_issue;
  logic op_done;

  assign op_link = op_valid && op_kind == CMD_LINK;
  assign op_hold = op_valid && (op_kind == CMD_HOLD || op_kind == CMD_HOLD_END);
  assign op_release = op_valid && op_kind == CMD_RELEASE;

  // an append never reads queue state in the first two cycles of a dequeue, so their register file
  // writes and link accesses never fall in the same cycle
  assign append_ready = (op_link || (op_release && op_step == STEP_ISSUE)) && !deq_fetch;
  assign append_issue = append_ready && !dq_valid;
  assign link_free = !deq_link && !append_commit;

  assign link_issue = append_issue && op_link;
  assign hold_step = op_hold && link_free;
  assign walk_fetch = op_release && op_step == STEP_FETCH && link_free;
  assign walk_issue = append_issue && op_release;
  assign op_done = link_issue || hold_step || (walk_issue && entry_now.last);

  // a walk step issues straight from the link read data when the queue state port is free in the
  // cycle after the read, and from the registered entry when it has to wait
  assign entry_now = walk_fresh ? link_now : walk_entry;
  assign issue_queue = op_release ? entry_now.queue_number : op_queue;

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
      if (walk_fetch) begin
        op_step <= STEP_ISSUE;
      end
      if (walk_issue) begin
        op_step <= STEP_FETCH;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_fresh <= 1'b0;
    end else begin
      walk_fresh <= walk_fetch;
    end
  end

  always_ff @(posedge core_clk) begin
    walk_entry <= entry_now;
  end

  always_ff @(posedge core_clk) begin
    if (cmd_take) begin
      op_kind <= cmd_kind;
      op_queue <= cmd_queue;
      op_cell <= cmd_kind == CMD_RELEASE ? cmd_head : alloc_cell;
    end
    if (walk_issue) begin
      op_cell <= entry_now.next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= !init_busy && !cmd_take && (!op_valid || op_done);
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
  logic [7:0] append_queue;
  logic [8:0] append_cell;
  logic [7:0] commit_queue;
  logic [8:0] commit_cell;
  logic       commit_link;
  logic       commit_drop;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      append_load <= 1'b0;
      append_commit <= 1'b0;
    end else begin
      append_load <= append_issue;
      append_commit <= append_load;
    end
  end

  always_ff @(posedge core_clk) begin
    append_queue <= issue_queue;
    append_cell <= op_cell;
    commit_queue <= append_queue;
    commit_cell <= append_cell;
  end

  assign commit_link = append_commit && !commit_full;
  assign commit_drop = append_commit && commit_full;
  assign append_link = commit_link && !commit_empty;

  assign free_en = commit_drop || deq_link;
  assign free_cell = deq_link ? deq_cell : commit_cell;

  // dequeue pipeline
  // the head goes to the banks without forwarding. a write in flight changes a head only when it
  // appends to an empty queue, and such a queue has no cell to dequeue yet.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      deq_fetch <= 1'b0;
      deq_link <= 1'b0;
      deq_write <= 1'b0;
    end else begin
      deq_fetch <= dq_valid;
      deq_link <= deq_fetch;
      deq_write <= deq_link;
    end
  end

  // the head reaches the bank address through one and-or level, because the file selects are
  // registered with the read and the head is zero outside a dequeue
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_file <= 2'b00;
    end else begin
      fetch_file[0] <= dq_valid && !dq_queue[7];
      fetch_file[1] <= dq_valid && dq_queue[7];
    end
  end

  assign fetch_head = ({9{fetch_file[1]}} & qs_read_data[72:64]) | ({9{fetch_file[0]}} & qs_read_data[8:0]);

  always_ff @(posedge core_clk) begin
    deq_cell <= fetch_head;
    deq_count <= qs_held.count;
    deq_write_queue <= deq_link_queue;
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

  assign host_read_go = host_pending && !host_write && !init_busy && !dq_valid && !append_ready;
  assign host_write_go = host_pending && host_write && !host_word && !deq_write && !append_commit && !init_busy;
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
      qst_rdata <= {16'd0, qs_loaded.drops};
    end else begin
      qst_rdata <= {6'd0, qs_loaded.limit, 6'd0, qs_loaded.count};
    end
  end

  // queue state read port
  logic       other_read;
  logic [7:0] other_queue;
  logic [7:0] qs_read_queue;
  logic [7:0] load_queue;

  assign other_read = append_ready || (host_pending && !host_write && !init_busy);
  assign other_queue = append_ready ? issue_queue : host_queue;
  assign qs_read_queue = dq_valid ? dq_queue : other_queue;

  always_ff @(posedge core_clk) begin
    load_queue <= qs_read_queue;
    deq_link_queue <= load_queue;
  end

  assign qs_raw = load_queue[7] ? qs_read_data[117:64] : qs_read_data[53:0];

  // queue state write register
  // the register file pins are driven straight from these flops, and each file has its own mask
  // flop per field so that no mask net reaches more than one field of one file. the unused bits
  // 63:54 are written as zeros together with the head and tail.
  logic             write_valid;
  logic [7:0]       write_queue_next;
  queue_state_t     write_data_next;
  field_set_t       write_fields_next;
  logic [1:0]       write_file;
  logic [7:0]       write_queue;
  queue_state_t     write_data;
  field_set_t       write_fields;
  field_set_t [1:0] write_mask;

  always_comb begin
    write_valid = deq_write || append_commit || host_write_go;
    write_queue_next = host_queue;
    write_fields_next = '0;
    write_data_next.drops = qs_held.drops + 16'd1;
    write_data_next.limit = host_limit;
    write_data_next.tail = commit_cell;
    if (deq_write) begin
      write_queue_next = deq_write_queue;
      write_data_next.head = link_now.next;
      write_data_next.count = deq_count - 10'd1;
      write_fields_next.head = 1'b1;
      write_fields_next.count = 1'b1;
    end else begin
      write_data_next.head = commit_cell;
      write_data_next.count = qs_held.count + 10'd1;
      if (append_commit) begin
        write_queue_next = commit_queue;
        write_fields_next.drops = commit_full;
        write_fields_next.tail = !commit_full;
        write_fields_next.count = !commit_full;
        write_fields_next.head = !commit_full && commit_empty;
      end else begin
        write_fields_next.limit = host_write_go;
      end
    end
  end

  // write register with init clear
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_file <= 2'b00;
    end else if (init_busy) begin
      write_file <= 2'b11;
    end else begin
      write_file[0] <= write_valid && !write_queue_next[7];
      write_file[1] <= write_valid && write_queue_next[7];
    end
  end

  always_ff @(posedge core_clk) begin
    if (init_busy) begin
      write_queue <= init_row;
      write_data <= '0;
      write_fields <= '1;
      write_mask <= '1;
    end else begin
      write_queue <= write_queue_next;
      write_data <= write_data_next;
      write_fields <= write_fields_next;
      write_mask[0] <= write_queue_next[7] ? '0 : write_fields_next;
      write_mask[1] <= write_queue_next[7] ? write_fields_next : '0;
    end
  end

  // forwarding
  // a read does not see the write made in its own cycle, and an append decides two cycles after
  // its read, so the writes on the pins in those three cycles are merged into the held copy. the
  // last of them is taken from the write register input.
  logic [1:0]   previous_file;
  logic [6:0]   previous_row;
  queue_state_t previous_data;
  field_set_t   previous_fields;
  logic         previous_hit;
  logic         load_hit;
  logic         next_hit;
  queue_state_t qs_merged;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      previous_file <= 2'b00;
    end else begin
      previous_file <= write_file;
    end
  end

  always_ff @(posedge core_clk) begin
    previous_row <= write_queue[6:0];
    previous_data <= write_data;
    previous_fields <= write_fields;
  end

  assign previous_hit = previous_file[load_queue[7]] && previous_row == load_queue[6:0];
  assign load_hit = write_file[load_queue[7]] && write_queue[6:0] == load_queue[6:0];
  assign next_hit = write_valid && write_queue_next == load_queue;

  always_comb begin
    qs_loaded = qs_raw;
    if (previous_hit) begin
      qs_loaded = merge_fields(qs_loaded, previous_data, previous_fields);
    end
    if (load_hit) begin
      qs_loaded = merge_fields(qs_loaded, write_data, write_fields);
    end
  end

  assign qs_merged = next_hit ? merge_fields(qs_loaded, write_data_next, write_fields_next) : qs_loaded;

  always_ff @(posedge core_clk) begin
    qs_held <= qs_merged;
    commit_full <= qs_merged.count >= qs_merged.limit;
    commit_empty <= qs_merged.count == 10'd0;
  end

  for (genvar file = 0; file < 2; file++) begin : g_qs
    rf_queue_state u_rf (
      .clk     (core_clk),
      .rd_en   (dq_valid ? dq_queue[7] == 1'(file) : other_read && other_queue[7] == 1'(file)),
      .rd_addr (qs_read_queue[6:0]),
      .rd_data (qs_read_data[file * 64 +: 64]),
      .wr_en   (write_file[file]),
      .wr_addr (write_queue[6:0]),
      .wr_data ({10'd0, write_data}),
      .wr_mask ({{5{write_mask[file].tail}}, {5{write_mask[file].head}}, field_bits(write_mask[file])})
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
    if (deq_link) begin
      link_read = 1'b1;
      link_cell = deq_cell;
    end else if (append_link) begin
      link_write = 1'b1;
      link_cell = qs_held.tail;
      link_write_data.queue_number = commit_queue;
      link_write_data.next = commit_cell;
    end else if (chain_write) begin
      link_write = 1'b1;
      link_cell = chain_tail;
      link_write_data.last = op_kind == CMD_HOLD_END;
      link_write_data.queue_number = chain_queue;
      link_write_data.next = op_kind == CMD_HOLD_END ? 9'd0 : op_cell;
    end else if (walk_fetch) begin
      link_read = 1'b1;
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
  // an accepted cell is written from flops in the next cycle, or one cycle later when that cycle
  // is a dequeue's bank read. the flops load whenever a command can be taken and the ready that
  // follows an accept is low, so they hold the cell until its write.
  logic                 store_pending;
  logic                 store_write;
  logic [8:0]           store_cell;
  logic [CELL_BITS-1:0] store_data;
  logic [1:0]           bank_read;
  logic [1:0]           bank_write;
  logic [15:0]          bank_row;
  logic [511:0]         bank_write_data;
  logic [1023:0]        bank_read_data;

  assign store_write = store_pending && !deq_fetch;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      store_pending <= 1'b0;
    end else if (cell_store) begin
      store_pending <= 1'b1;
    end else if (store_write) begin
      store_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_ready) begin
      store_cell <= alloc_cell;
      store_data <= cmd_data;
    end
  end

  // the last stripe holds bytes 48..51 in its upper 32 bits
  assign bank_write_data = {store_data, 96'd0};

  for (genvar group = 0; group < 2; group++) begin : g_group
    assign bank_read[group] = deq_fetch && fetch_head[8] == 1'(group);
    assign bank_write[group] = store_write && store_cell[8] == 1'(group);
    assign bank_row[group * 8 +: 8] = fetch_head[7:0] | ({8{!deq_fetch}} & store_cell[7:0]);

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

  assign row_valid = deq_link;
  assign row_group = deq_cell[8];
  assign row_queue = deq_link_queue;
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
  // buffer-full and limit drops are counted a cycle late to keep the accept and limit decisions
  // out of the counter carry
  logic full_event;
  logic drop_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      full_event <= 1'b0;
      drop_event <= 1'b0;
      cnt_buf_full <= '0;
      cnt_qlimit <= '0;
      cnt_cell_enq <= '0;
      cnt_cell_deq <= '0;
    end else begin
      full_event <= cell_full;
      drop_event <= commit_drop;
      cnt_buf_full <= cnt_buf_full + 32'(full_event);
      cnt_qlimit <= cnt_qlimit + 32'(drop_event);
      cnt_cell_enq <= cnt_cell_enq + 32'(|enq_valid);
      cnt_cell_deq <= cnt_cell_deq + 32'(deq_link);
    end
  end

endmodule
