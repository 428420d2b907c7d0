module pw_check
  import hopea_pkg::*;
#(
  parameter int LINES = 2,
  parameter int DATA_DEPTH = 8,
  parameter int QUEUE_DEPTH = 4
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 init_busy,
  input  logic [7:0]           init_row,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [BEAT_BITS-1:0] ing_data,
  input  logic                 ing_sop,
  input  logic                 ing_eop,
  input  logic [3:0]           ing_bcnt,
  input  logic [5:0]           ing_pw,

  output logic                 pl_valid,
  input  logic                 pl_ready,
  output logic [BEAT_BITS-1:0] pl_data,
  output logic [3:0]           pl_bcnt,
  output logic                 pl_sop,
  output logic                 pl_eop,
  output logic [1:0]           pl_kind,
  output logic [5:0]           pl_pw,
  output logic [2:0]           pl_port,
  output logic [8:0]           pl_head,

  input  logic                 hold_done_valid,
  input  logic                 hold_done_empty,
  input  logic [8:0]           hold_done_head,
  input  logic [8:0]           hold_done_tail,

  input  logic                 pwt_req,
  input  logic                 pwt_write,
  input  logic [15:2]          pwt_addr,
  input  logic [31:0]          pwt_wdata,
  output logic                 pwt_ack,
  output logic [31:0]          pwt_rdata,

  input  logic [15:0]          sweep_limit,
  input  logic [7:0]           resync_late,

  output logic [31:0]          cnt_pkt_in,
  output logic [31:0]          cnt_cw_err,
  output logic [31:0]          cnt_late,
  output logic [31:0]          cnt_dup,
  output logic [31:0]          cnt_lost,
  output logic [31:0]          cnt_timeout,
  output logic [31:0]          cnt_disabled
);

  localparam int LINE_BITS = $clog2(LINES);
  localparam int SLOTS = 7;
  localparam int ENTRY_BITS = 256;

  // pw entry layout
  localparam int ENABLE_BIT = 0;
  localparam int PORT_LSB = 1;
  localparam int SYNCED_BIT = 4;
  localparam int LATE_RUN_LSB = 5;
  localparam int EXPECTED_LSB = 16;
  localparam int STATE_LSB = 32;
  localparam int HISTORY_LSB = 48;
  localparam int AGE_LSB = 64;
  localparam int LATE_COUNT_LSB = 80;
  localparam int DUP_COUNT_LSB = 96;
  localparam int LOST_COUNT_LSB = 112;
  localparam int CHAIN_LSB = 128;
  localparam int CHAIN_STRIDE = 18;

  // slot states
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_HELD = 2'd1;
  localparam logic [1:0] SLOT_SEEN = 2'd2;
  localparam logic [1:0] SLOT_PENDING = 2'd3;

  // order queue kinds
  localparam logic [1:0] ORDER_LINK = CMD_LINK;
  localparam logic [1:0] ORDER_HOLD = CMD_HOLD;
  localparam logic [1:0] ORDER_RELEASE = CMD_RELEASE;
  localparam logic [1:0] ORDER_DROP = 2'd3;

  typedef struct packed {
    logic        enable;
    logic [2:0]  port;
    logic        synced;
    logic [7:0]  late_run;
    logic [15:0] expected;
    logic [13:0] state;
    logic [15:0] history;
    logic [15:0] age;
    logic [15:0] late_count;
    logic [15:0] dup_count;
    logic [15:0] lost_count;
    logic [62:0] head;
    logic [62:0] tail;
  } entry_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [5:0] pw;
    logic [2:0] port;
    logic [8:0] head;
  } order_t;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    CHECK,
    DECIDE,
    LOOP,
    PLACE,
    SWEEP_CHECK,
    HOST_ACT,
    ANSWER_DIST,
    ANSWER_APPLY,
    COUNT
  } phase_t;

  localparam int PHASES = int'(COUNT) + 1;

  typedef enum logic [1:0] {
    OP_PACKET,
    OP_SWEEP,
    OP_HOST
  } op_t;

  function automatic logic [ENTRY_BITS-1:0] pack_entry(entry_t e);
    logic [ENTRY_BITS-1:0] bits;
    bits = '0;
    bits[ENABLE_BIT] = e.enable;
    bits[PORT_LSB +: 3] = e.port;
    bits[SYNCED_BIT] = e.synced;
    bits[LATE_RUN_LSB +: 8] = e.late_run;
    bits[EXPECTED_LSB +: 16] = e.expected;
    bits[STATE_LSB +: 14] = e.state;
    bits[HISTORY_LSB +: 16] = e.history;
    bits[AGE_LSB +: 16] = e.age;
    bits[LATE_COUNT_LSB +: 16] = e.late_count;
    bits[DUP_COUNT_LSB +: 16] = e.dup_count;
    bits[LOST_COUNT_LSB +: 16] = e.lost_count;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bits[CHAIN_LSB + CHAIN_STRIDE * slot +: 9] = e.head[9 * slot +: 9];
      bits[CHAIN_LSB + CHAIN_STRIDE * slot + 9 +: 9] = e.tail[9 * slot +: 9];
    end
    return bits;
  endfunction

  function automatic entry_t unpack_entry(logic [ENTRY_BITS-1:0] bits);
    entry_t e;
    e.enable = bits[ENABLE_BIT];
    e.port = bits[PORT_LSB +: 3];
    e.synced = bits[SYNCED_BIT];
    e.late_run = bits[LATE_RUN_LSB +: 8];
    e.expected = bits[EXPECTED_LSB +: 16];
    e.state = bits[STATE_LSB +: 14];
    e.history = bits[HISTORY_LSB +: 16];
    e.age = bits[AGE_LSB +: 16];
    e.late_count = bits[LATE_COUNT_LSB +: 16];
    e.dup_count = bits[DUP_COUNT_LSB +: 16];
    e.lost_count = bits[LOST_COUNT_LSB +: 16];
    for (int slot = 0; slot < SLOTS; slot++) begin
      e.head[9 * slot +: 9] = bits[CHAIN_LSB + CHAIN_STRIDE * slot +: 9];
      e.tail[9 * slot +: 9] = bits[CHAIN_LSB + CHAIN_STRIDE * slot + 9 +: 9];
    end
    return e;
  endfunction

  // Sequence numbers run 1..65535 and skip 0, so a distance is the 16-bit difference less one whenever
  // the subtraction borrows.
  function automatic logic [15:0] distance_of(logic [15:0] number, logic [15:0] expected);
    logic [16:0] difference;
    logic [15:0] less_one;
    difference = {1'b0, number} - {1'b0, expected};
    less_one = number + ~expected;
    return difference[16] ? less_one : difference[15:0];
  endfunction

  function automatic logic [15:0] next_number(logic [15:0] number);
    return (number == 16'hFFFF) ? 16'd1 : number + 16'd1;
  endfunction

  function automatic logic [1:0] slot_state(logic [13:0] state, logic [2:0] slot);
    logic [13:0] shifted;
    shifted = state >> {slot - 3'd1, 1'b0};
    return shifted[1:0];
  endfunction

  function automatic logic [13:0] with_slot_state(logic [13:0] state, logic [2:0] slot, logic [1:0] value);
    logic [4:0] position;
    position = {1'b0, slot - 3'd1, 1'b0};
    return (state & ~(14'd3 << position)) | ({12'd0, value} << position);
  endfunction

  function automatic logic [62:0] with_slot_chain(logic [62:0] chain, logic [2:0] slot, logic [8:0] value);
    logic [5:0] position;
    position = 6'd9 * {3'd0, slot - 3'd1};
    return (chain & ~(63'h1FF << position)) | ({54'd0, value} << position);
  endfunction

  // advance past the expected number
  function automatic entry_t step_entry(entry_t e, logic seen, logic count_lost);
    entry_t stepped;
    stepped = e;
    stepped.history = {e.history[14:0], seen};
    stepped.expected = next_number(e.expected);
    stepped.state = e.state >> 2;
    stepped.head = e.head >> 9;
    stepped.tail = e.tail >> 9;
    stepped.age = '0;
    if (!seen && count_lost)
      stepped.lost_count = e.lost_count + 16'd1;
    return stepped;
  endfunction

  // control state
  phase_t               phase;
  logic [PHASES-1:0]    phase_hot;
  phase_t               resume;
  op_t                  op;
  logic [LINE_BITS-1:0] cur;
  logic [5:0]           op_pw;
  logic [15:0]          op_seq;
  logic [15:0]          jump_expected;
  logic [15:0]          distance;
  logic                 distance_zero;
  logic                 distance_far;
  logic [15:0]          excess;
  logic [2:0]           answer_distance;
  logic                 passed_seen;
  logic                 flush;
  logic                 count_lost;
  logic                 timeout_op;
  logic                 resync_phase;
  logic                 place_pending;
  logic                 drop_late;
  logic                 jump_high;
  logic                 jump_carry;

  phase_t               phase_next;
  phase_t               resume_next;
  op_t                  op_next;
  logic [LINE_BITS-1:0] cur_next;
  logic [5:0]           op_pw_next;
  logic [15:0]          op_seq_next;
  logic [15:0]          distance_next;
  logic                 distance_zero_next;
  logic                 distance_far_next;
  logic [15:0]          check_distance;
  logic [15:0]          excess_next;
  logic [2:0]           answer_distance_next;
  logic                 passed_seen_next;
  logic                 flush_next;
  logic                 count_lost_next;
  logic                 timeout_op_next;
  logic                 resync_phase_next;
  logic                 place_pending_next;
  logic                 drop_late_next;
  logic                 jump_high_next;
  logic                 jump_carry_next;
  logic [8:0]           jump_low_sum;
  logic [7:0]           jump_high_sum;

  logic [LINE_BITS-1:0] sel;
  logic [LINE_BITS-1:0] sel_next;
  entry_t               work;
  entry_t               work_copy;
  logic [2:0]           work_pending;
  logic                 line_load;
  logic                 line_alloc;
  logic                 line_free;
  logic                 stall;

  logic                 inc_cw_err;
  logic                 inc_late;
  logic                 inc_dup;
  logic                 inc_timeout;
  logic                 inc_disabled;
  logic [15:0]          lost_add;

  logic [1:0]           slot_first;
  logic [1:0]           slot_at_distance;
  logic [15:0]          behind;
  logic                 behind_recent;
  logic [3:0]           history_index;
  logic [15:0]          age_next;
  logic                 age_due;
  logic [8:0]           late_run_next;
  logic [ENTRY_BITS-1:0] work_bits;
  logic [15:0]          answer_offset;

  // fifo levels
  logic [$clog2(DATA_DEPTH):0]  data_count;
  logic [2:0]                   header_count;
  logic [$clog2(QUEUE_DEPTH):0] order_count;
  logic [$clog2(QUEUE_DEPTH):0] track_count;
  logic [$clog2(QUEUE_DEPTH):0] answer_count;
  logic                 answer_full;

  // input side
  localparam int BEAT_WIDTH = BEAT_BITS + 6;
  localparam int HEADER_WIDTH = 6 + 1 + 16;

  logic                    beat_take;
  logic                    data_full;
  logic                    data_empty;
  logic                    data_pop;
  logic [BEAT_WIDTH-1:0]   beat;
  logic [BEAT_BITS-1:0]    beat_data;
  logic [3:0]              beat_bcnt;
  logic                    beat_sop;
  logic                    beat_eop;

  logic                    header_full;
  logic                    header_empty;
  logic                    header_pop;
  logic [HEADER_WIDTH-1:0] header;
  logic [5:0]              header_pw;
  logic                    header_cw_ok;
  logic [15:0]             header_seq;
  logic                    cw_ok;

  assign ing_ready = !data_full && !header_full;
  assign beat_take = ing_valid && ing_ready;

  // A first beat under 4 bytes has no whole control word and is treated as a control word error.
  assign cw_ok = (ing_data[63:60] == 4'd0) && (ing_bcnt >= 4'd4);

  front_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(DATA_DEPTH)
  ) u_data (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .push      (beat_take),
    .push_data ({ing_sop, ing_eop, ing_bcnt, ing_data}),
    .pop       (data_pop),
    .head      (beat),
    .empty     (data_empty),
    .full      (data_full),
    .count     (data_count)
  );

  assign {beat_sop, beat_eop, beat_bcnt, beat_data} = beat;

  front_fifo #(
    .WIDTH(HEADER_WIDTH),
    .DEPTH(4)
  ) u_header (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .push      (beat_take && ing_sop),
    .push_data ({ing_pw, cw_ok, ing_data[47:32]}),
    .pop       (header_pop),
    .head      (header),
    .empty     (header_empty),
    .full      (header_full),
    .count     (header_count)
  );

  assign {header_pw, header_cw_ok, header_seq} = header;

  // order queue
  logic   order_push;
  order_t order_item;
  logic   order_pop;
  order_t order_head;
  logic   order_empty;
  logic   order_full;

  front_fifo #(
    .WIDTH($bits(order_t)),
    .DEPTH(QUEUE_DEPTH)
  ) u_order (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .push      (order_push),
    .push_data (order_item),
    .pop       (order_pop),
    .head      (order_head),
    .empty     (order_empty),
    .full      (order_full),
    .count     (order_count)
  );

  // held packets waiting for their chain
  logic                 track_push;
  logic                 answer_pop;
  logic                 track_full;
  logic                 track_empty;
  logic [LINE_BITS-1:0] track_line;
  logic [15:0]          track_seq;
  logic                 answer_empty;
  logic                 answer_valid;
  logic                 answer_cells_empty;
  logic [8:0]           answer_head;
  logic [8:0]           answer_tail;

  front_fifo #(
    .WIDTH(LINE_BITS + 16),
    .DEPTH(QUEUE_DEPTH)
  ) u_track (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .push      (track_push),
    .push_data ({cur, op_seq}),
    .pop       (answer_pop),
    .head      ({track_line, track_seq}),
    .empty     (track_empty),
    .full      (track_full),
    .count     (track_count)
  );

  front_fifo #(
    .WIDTH(19),
    .DEPTH(QUEUE_DEPTH)
  ) u_answer (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .push      (hold_done_valid),
    .push_data ({hold_done_empty, hold_done_head, hold_done_tail}),
    .pop       (answer_pop),
    .head      ({answer_cells_empty, answer_head, answer_tail}),
    .empty     (answer_empty),
    .full      (answer_full),
    .count     (answer_count)
  );

  assign answer_valid = !answer_empty && !track_empty;

  // pw table
  logic                  table_ce;
  logic                  table_we;
  logic [5:0]            table_addr;
  logic [ENTRY_BITS-1:0] table_wr_data;
  logic [ENTRY_BITS-1:0] table_rd_data;

  sram_pw_table u_table (
    .clk    (core_clk),
    .ce     (table_ce),
    .we     (table_we),
    .addr   (table_addr),
    .wr_data(table_wr_data),
    .rd_data(table_rd_data)
  );

  // entry lines
  logic                 line_valid   [LINES];
  logic [5:0]           line_pw      [LINES];
  logic [2:0]           line_pending [LINES];
  entry_t               line_entry   [LINES];

  logic                 free_found;
  logic [LINE_BITS-1:0] free_line;
  logic                 flush_found;
  logic [LINE_BITS-1:0] flush_line;
  logic                 hit_found;
  logic [LINE_BITS-1:0] hit_line;
  logic [5:0]           start_pw;

  always_comb begin
    free_found = 1'b0;
    free_line = '0;
    flush_found = 1'b0;
    flush_line = '0;
    hit_found = 1'b0;
    hit_line = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      if (!line_valid[line]) begin
        free_found = 1'b1;
        free_line = LINE_BITS'(line);
      end
      if (line_valid[line] && line_pending[line] == 3'd0) begin
        flush_found = 1'b1;
        flush_line = LINE_BITS'(line);
      end
      if (line_valid[line] && line_pw[line] == start_pw) begin
        hit_found = 1'b1;
        hit_line = LINE_BITS'(line);
      end
    end
  end

  // host requests
  logic        host_pending;
  logic        host_write;
  logic [5:0]  host_pw;
  logic [2:0]  host_word;
  logic [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata_next;

  always_ff @(posedge core_clk) begin
    if (pwt_req) begin
      host_write <= pwt_write;
      host_pw    <= pwt_addr[10:5];
      host_word  <= pwt_addr[4:2];
      host_wdata <= pwt_wdata;
    end
    if (host_done)
      pwt_rdata <= host_rdata_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_pending <= 1'b0;
      pwt_ack <= 1'b0;
    end else begin
      pwt_ack <= host_done;
      if (pwt_req)
        host_pending <= 1'b1;
      else if (host_done)
        host_pending <= 1'b0;
    end
  end

  // timeout sweep, one pw every 16 cycles
  logic [3:0]  sweep_tick;
  logic [5:0]  sweep_pw;
  logic        sweep_req;
  logic        sweep_done;
  logic [63:0] occupied;
  logic        occupied_write;
  logic [5:0]  occupied_pw;
  logic        occupied_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_tick <= '0;
      sweep_pw <= '0;
      sweep_req <= 1'b0;
      occupied <= '0;
    end else begin
      sweep_tick <= sweep_tick + 4'd1;
      if (sweep_done)
        sweep_req <= 1'b0;
      else if (sweep_tick == 4'd15 && !sweep_req && sweep_limit != 16'd0) begin
        sweep_pw <= sweep_pw + 6'd1;
        sweep_req <= occupied[sweep_pw + 6'd1];
      end
      if (occupied_write)
        occupied[occupied_pw] <= occupied_value;
    end
  end

  // The line select and its write enable are flops, because both fan out to every bit of a line. A
  // working phase writes its line back every cycle, changed or not. In idle the select points at the
  // line chosen a cycle earlier, and the flush checks that line before writing it.
  logic in_work;
  logic flush_ok;

  assign flush_ok = line_valid[sel] && line_pending[sel] == 3'd0;

  always_comb begin
    if (host_pending)
      start_pw = host_pw;
    else if (sweep_req)
      start_pw = sweep_pw;
    else
      start_pw = header_pw;
  end

  always_comb begin
    phase_next = phase;
    resume_next = resume;
    op_next = op;
    cur_next = cur;
    op_pw_next = op_pw;
    op_seq_next = op_seq;
    distance_next = distance;
    distance_zero_next = distance_zero;
    distance_far_next = distance_far;
    excess_next = excess;
    answer_distance_next = answer_distance;
    passed_seen_next = passed_seen;
    flush_next = flush;
    count_lost_next = count_lost;
    timeout_op_next = timeout_op;
    resync_phase_next = resync_phase;
    place_pending_next = place_pending;
    drop_late_next = drop_late;
    jump_high_next = 1'b0;
    jump_carry_next = jump_carry;

    work = work_copy;
    work_pending = line_pending[sel];
    line_load = 1'b0;
    line_alloc = 1'b0;
    line_free = 1'b0;
    stall = 1'b0;

    order_push = 1'b0;
    order_item = '{kind: ORDER_DROP, pw: op_pw, port: work.port, head: '0};
    track_push = 1'b0;
    answer_pop = 1'b0;
    header_pop = 1'b0;
    host_done = 1'b0;
    host_rdata_next = '0;
    sweep_done = 1'b0;
    occupied_write = 1'b0;
    occupied_pw = line_pw[sel];
    occupied_value = (work.state != '0);

    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = start_pw;
    table_wr_data = pack_entry(work);

    inc_cw_err = 1'b0;
    inc_late = 1'b0;
    inc_dup = 1'b0;
    inc_timeout = 1'b0;
    inc_disabled = 1'b0;
    lost_add = '0;

    slot_first = work.state[1:0];
    slot_at_distance = slot_state(work.state, distance[2:0]);
    behind = ~distance;
    behind_recent = (behind <= 16'd16);
    history_index = behind[3:0] - 4'd1;
    age_next = work.age + 16'd1;
    age_due = sweep_limit != 16'd0 && work.age >= sweep_limit;
    late_run_next = {1'b0, work.late_run} + 9'd1;
    work_bits = pack_entry(work);
    check_distance = distance_of(op_seq, work.expected);
    answer_offset = distance_of(track_seq, line_entry[track_line].expected);
    jump_low_sum = {1'b0, work.lost_count[7:0]} + {1'b0, excess[7:0]};
    jump_high_sum = work.lost_count[15:8] + excess[15:8] + {7'd0, jump_carry};

    // plain case: before reset acts the one-hot phase can hold any value, and a unique
    // case would then stop a simulation that starts from a random state
    case (1'b1)
      phase_hot[IDLE]: begin
        if (init_busy) begin
          table_ce = 1'b1;
          table_we = 1'b1;
          table_addr = init_row[5:0];
          table_wr_data = '0;
        end else if (answer_valid) begin
          resume_next = IDLE;
          phase_next = ANSWER_DIST;
        end else if (flush_ok) begin
          table_ce = 1'b1;
          table_we = 1'b1;
          table_addr = line_pw[sel];
          occupied_write = 1'b1;
          line_free = 1'b1;
        end else if (!flush_found && (host_pending || sweep_req || !header_empty)) begin
          if (host_pending)
            op_next = OP_HOST;
          else if (sweep_req)
            op_next = OP_SWEEP;
          else
            op_next = OP_PACKET;
          op_pw_next = start_pw;
          op_seq_next = header_seq;

          if (!host_pending && sweep_req && hit_found) begin
            sweep_done = 1'b1;
          end else if (!host_pending && !sweep_req && !header_cw_ok) begin
            if (!order_full) begin
              order_push = 1'b1;
              order_item = '{kind: ORDER_DROP, pw: header_pw, port: '0, head: '0};
              inc_cw_err = 1'b1;
              header_pop = 1'b1;
            end
          end else if (hit_found) begin
            cur_next = hit_line;
            phase_next = host_pending ? HOST_ACT : CHECK;
            header_pop = !host_pending;
          end else if (free_found) begin
            cur_next = free_line;
            line_alloc = 1'b1;
            table_ce = 1'b1;
            table_addr = start_pw;
            phase_next = LOAD;
            header_pop = !host_pending && !sweep_req;
            sweep_done = !host_pending && sweep_req;
          end else begin
            stall = 1'b1;
          end
        end
      end

      phase_hot[LOAD]: begin
        line_load = 1'b1;
        unique case (op)
          OP_HOST: phase_next = HOST_ACT;
          OP_SWEEP: phase_next = SWEEP_CHECK;
          default: phase_next = CHECK;
        endcase
      end

      phase_hot[CHECK]: begin
        if (!work.enable || op_seq == 16'd0) begin
          if (order_full) begin
            stall = 1'b1;
          end else begin
            order_push = 1'b1;
            order_item = '{kind: work.enable ? ORDER_LINK : ORDER_DROP, pw: op_pw, port: work.port, head: '0};
            inc_disabled = !work.enable;
            phase_next = IDLE;
          end
        end else if (!work.synced) begin
          flush_next = 1'b1;
          count_lost_next = 1'b0;
          timeout_op_next = 1'b0;
          resync_phase_next = 1'b1;
          place_pending_next = 1'b1;
          passed_seen_next = 1'b0;
          distance_next = '0;
          distance_zero_next = 1'b1;
          distance_far_next = 1'b0;
          phase_next = LOOP;
        end else begin
          distance_next = check_distance;
          distance_zero_next = (op_seq == work.expected);
          distance_far_next = (check_distance[15:3] != '0);
          phase_next = DECIDE;
        end
      end

      phase_hot[DECIDE]: begin
        if (distance_zero) begin
          if (order_full) begin
            stall = 1'b1;
          end else begin
            order_push = 1'b1;
            order_item = '{kind: ORDER_LINK, pw: op_pw, port: work.port, head: '0};
            work.late_run = '0;
            if (slot_first == SLOT_EMPTY) begin
              work = step_entry(work, 1'b1, 1'b0);
              phase_next = IDLE;
            end else begin
              passed_seen_next = 1'b1;
              flush_next = 1'b0;
              place_pending_next = 1'b0;
              resync_phase_next = 1'b0;
              timeout_op_next = 1'b0;
              phase_next = LOOP;
            end
          end
        end else if (!distance_far) begin
          if (order_full || track_full) begin
            stall = 1'b1;
          end else if (slot_at_distance != SLOT_EMPTY) begin
            order_push = 1'b1;
            inc_dup = 1'b1;
            drop_late_next = 1'b0;
            phase_next = COUNT;
          end else begin
            order_push = 1'b1;
            order_item = '{kind: ORDER_HOLD, pw: op_pw, port: work.port, head: '0};
            work.state = with_slot_state(work.state, distance[2:0], SLOT_PENDING);
            work.late_run = '0;
            work_pending = work_pending + 3'd1;
            track_push = 1'b1;
            phase_next = IDLE;
          end
        end else if (!distance[15]) begin
          work.late_run = '0;
          excess_next = distance - 16'd7;
          flush_next = 1'b0;
          count_lost_next = 1'b1;
          timeout_op_next = 1'b0;
          resync_phase_next = 1'b0;
          place_pending_next = 1'b1;
          passed_seen_next = 1'b0;
          phase_next = LOOP;
        end else begin
          if (order_full) begin
            stall = 1'b1;
          end else begin
            order_push = 1'b1;
            phase_next = COUNT;
            if (behind_recent && work.history[history_index]) begin
              inc_dup = 1'b1;
              drop_late_next = 1'b0;
            end else begin
              inc_late = 1'b1;
              drop_late_next = 1'b1;
            end
          end
        end
      end

      phase_hot[LOOP]: begin
        if (passed_seen || (flush && work.state != '0) || (place_pending && distance_far)) begin
          if (!passed_seen && work.state == '0) begin
            // The window is empty here, and the base moves straight to the packet's number less 7.
            work.expected = jump_expected;
            work.history = (excess >= 16'd16) ? 16'd0 : work.history << excess[3:0];
            work.lost_count[7:0] = jump_low_sum[7:0];
            jump_carry_next = jump_low_sum[8];
            jump_high_next = 1'b1;
            work.age = '0;
            lost_add = excess;
            distance_next = 16'd7;
            distance_zero_next = 1'b0;
            distance_far_next = 1'b0;
          end else if (slot_first == SLOT_PENDING || (slot_first == SLOT_HELD && order_full)) begin
            stall = 1'b1;
          end else begin
            if (slot_first == SLOT_HELD) begin
              order_push = 1'b1;
              order_item = '{kind: ORDER_RELEASE, pw: op_pw, port: work.port, head: work.head[8:0]};
            end
            inc_timeout = timeout_op && slot_first != SLOT_EMPTY;
            lost_add = {15'd0, !passed_seen && count_lost};
            work = step_entry(work, passed_seen, count_lost);
            passed_seen_next = (slot_first != SLOT_EMPTY);
            if (!distance_zero) begin
              distance_next = distance - 16'd1;
              distance_zero_next = (distance == 16'd1);
              distance_far_next = (distance > 16'd8);
            end
            excess_next = excess - 16'd1;
            if (slot_first == SLOT_EMPTY && !(flush && work.state != '0) && !place_pending && !resync_phase)
              phase_next = IDLE;
          end
        end else if (resync_phase) begin
          work.expected = op_seq;
          work.history = '0;
          work.synced = 1'b1;
          work.late_run = '0;
          work.age = '0;
          resync_phase_next = 1'b0;
          flush_next = 1'b0;
          distance_next = '0;
          distance_zero_next = 1'b1;
          distance_far_next = 1'b0;
          phase_next = PLACE;
        end else if (place_pending) begin
          if (jump_high)
            work.lost_count[15:8] = jump_high_sum;
          phase_next = PLACE;
        end else begin
          phase_next = IDLE;
        end
      end

      phase_hot[PLACE]: begin
        if (distance_zero) begin
          if (order_full) begin
            stall = 1'b1;
          end else begin
            order_push = 1'b1;
            order_item = '{kind: ORDER_LINK, pw: op_pw, port: work.port, head: '0};
            passed_seen_next = 1'b1;
            place_pending_next = 1'b0;
            phase_next = LOOP;
          end
        end else begin
          if (order_full || track_full) begin
            stall = 1'b1;
          end else begin
            order_push = 1'b1;
            order_item = '{kind: ORDER_HOLD, pw: op_pw, port: work.port, head: '0};
            work.state = with_slot_state(work.state, distance[2:0], SLOT_PENDING);
            work_pending = work_pending + 3'd1;
            track_push = 1'b1;
            place_pending_next = 1'b0;
            phase_next = IDLE;
          end
        end
      end

      phase_hot[SWEEP_CHECK]: begin
        if (work.state == '0) begin
          line_free = 1'b1;
          occupied_write = 1'b1;
          phase_next = IDLE;
        end else if (age_due) begin
          flush_next = 1'b1;
          count_lost_next = 1'b1;
          timeout_op_next = 1'b1;
          resync_phase_next = 1'b0;
          place_pending_next = 1'b0;
          passed_seen_next = 1'b0;
          distance_next = '0;
          distance_zero_next = 1'b1;
          distance_far_next = 1'b0;
          phase_next = LOOP;
        end else begin
          phase_next = IDLE;
        end
        // The age is counted up even when the packet times out, because the first step of the flush
        // clears it again. This keeps the age compare off the entry data.
        if (work.state != '0)
          work.age = age_next;
      end

      phase_hot[HOST_ACT]: begin
        host_rdata_next = work_bits[{host_word, 5'd0} +: 32];
        if (host_word == 3'd0)
          host_rdata_next[SYNCED_BIT] = !work.synced;
        if (host_write && host_word == 3'd0) begin
          work.enable = host_wdata[ENABLE_BIT];
          work.port = host_wdata[PORT_LSB +: 3];
          if (host_wdata[SYNCED_BIT])
            work.synced = 1'b0;
        end
        host_done = 1'b1;
        phase_next = IDLE;
      end

      phase_hot[ANSWER_DIST]: begin
        answer_distance_next = answer_offset[2:0];
        phase_next = ANSWER_APPLY;
      end

      phase_hot[ANSWER_APPLY]: begin
        work.state = with_slot_state(work.state, answer_distance, answer_cells_empty ? SLOT_SEEN : SLOT_HELD);
        work.head = with_slot_chain(work.head, answer_distance, answer_head);
        work.tail = with_slot_chain(work.tail, answer_distance, answer_tail);
        work_pending = work_pending - 3'd1;
        answer_pop = 1'b1;
        phase_next = resume;
      end

      phase_hot[COUNT]: begin
        if (drop_late) begin
          work.late_count = work.late_count + 16'd1;
          if (resync_late != 8'd0 && late_run_next >= {1'b0, resync_late}) begin
            work.synced = 1'b0;
            work.late_run = '0;
          end else if (!late_run_next[8]) begin
            work.late_run = late_run_next[7:0];
          end
        end else begin
          work.dup_count = work.dup_count + 16'd1;
          work.late_run = '0;
        end
        phase_next = IDLE;
      end

      default: phase_next = IDLE;
    endcase

    // Chain answers are taken while the sequence waits, because the wait may be for that very answer.
    if (stall && answer_valid && !phase_hot[IDLE]) begin
      resume_next = phase;
      phase_next = ANSWER_DIST;
    end
  end

  // The next line select is decoded from the present phase and never from phase_next, because it steers
  // every bit of the working copy. A working phase that ends or waits keeps its line selected. The idle
  // phase moves to a flushable line a cycle later when that line is another one, and a chain answer
  // switches lines only after its distance is taken from the line register.
  always_comb begin
    if (phase_hot[IDLE]) begin
      if (answer_valid)
        sel_next = track_line;
      else if (flush_found)
        sel_next = flush_line;
      else if (hit_found)
        sel_next = hit_line;
      else
        sel_next = free_line;
    end else if (phase_hot[ANSWER_DIST]) begin
      sel_next = track_line;
    end else if (phase_hot[ANSWER_APPLY]) begin
      sel_next = (resume == IDLE) ? flush_line : cur;
    end else begin
      sel_next = cur;
    end
  end

  // The working copy holds the entry of line sel, so the update logic starts at flops and not at the line
  // mux. The line register is written from work in every working phase and lags the copy for one cycle
  // after a table load. A switch to another line reads that line's register, which is current because
  // only line sel is written.
  entry_t line_update [LINES];
  entry_t work_copy_next;

  always_comb begin
    if (line_load)
      work_copy_next = unpack_entry(table_rd_data);
    else if (sel_next != sel)
      work_copy_next = line_entry[sel_next];
    else
      work_copy_next = work;
  end

  always_comb begin
    for (int line = 0; line < LINES; line++) begin
      if (in_work && sel == LINE_BITS'(line))
        line_update[line] = work;
      else
        line_update[line] = line_entry[line];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      phase <= IDLE;
      phase_hot <= PHASES'(1) << IDLE;
      resume <= IDLE;
      in_work <= 1'b0;
      sel <= '0;
      for (int line = 0; line < LINES; line++) begin
        line_valid[line] <= 1'b0;
        line_pending[line] <= '0;
      end
    end else begin
      phase <= phase_next;
      phase_hot <= PHASES'(1) << phase_next;
      resume <= resume_next;
      in_work <= (phase_next != IDLE && phase_next != LOAD);
      sel <= sel_next;
      if (line_alloc) begin
        line_valid[cur_next] <= 1'b1;
        line_pending[cur_next] <= '0;
      end
      if (line_free)
        line_valid[sel] <= 1'b0;
      if (in_work)
        line_pending[sel] <= work_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    op <= op_next;
    cur <= cur_next;
    op_pw <= op_pw_next;
    op_seq <= op_seq_next;
    distance <= distance_next;
    distance_far <= distance_far_next;
    distance_zero <= distance_zero_next;
    excess <= excess_next;
    answer_distance <= answer_distance_next;
    passed_seen <= passed_seen_next;
    flush <= flush_next;
    count_lost <= count_lost_next;
    timeout_op <= timeout_op_next;
    resync_phase <= resync_phase_next;
    place_pending <= place_pending_next;
    drop_late <= drop_late_next;
    jump_high <= jump_high_next;
    jump_carry <= jump_carry_next;
    if (line_alloc)
      line_pw[cur_next] <= start_pw;
    for (int line = 0; line < LINES; line++)
      line_entry[line] <= line_update[line];
    work_copy <= work_copy_next;
  end

  // window base for a jump
  always_ff @(posedge core_clk) begin
    if (phase_hot[IDLE])
      jump_expected <= (header_seq > 16'd7) ? header_seq - 16'd7 : header_seq + 16'd65528;
  end

  // payload output
  logic out_advance;
  logic out_load;
  logic out_release;

  assign out_advance = !pl_valid || pl_ready;

  always_comb begin
    data_pop = 1'b0;
    order_pop = 1'b0;
    out_load = 1'b0;
    out_release = 1'b0;
    if (!order_empty) begin
      if (order_head.kind == ORDER_RELEASE) begin
        if (out_advance) begin
          out_load = 1'b1;
          out_release = 1'b1;
          order_pop = 1'b1;
        end
      end else if (!data_empty) begin
        if (order_head.kind == ORDER_DROP) begin
          data_pop = 1'b1;
          order_pop = beat_eop;
        end else if (out_advance) begin
          out_load = 1'b1;
          data_pop = 1'b1;
          order_pop = beat_eop;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      pl_valid <= 1'b0;
    else if (out_advance)
      pl_valid <= out_load;
  end

  always_ff @(posedge core_clk) begin
    if (out_load) begin
      pl_kind <= order_head.kind;
      pl_pw <= order_head.pw;
      pl_port <= order_head.port;
      pl_head <= order_head.head;
      pl_data <= beat_data;
      pl_bcnt <= beat_bcnt;
      pl_sop <= beat_sop && !out_release;
      pl_eop <= beat_eop && !out_release;
    end
  end

  // counters
  // Each count is added in stages of 8, 8 and 16 bits with registered carries, so no carry chain is
  // longer than one stage. The upper byte of an increment follows its carry a cycle later, and the
  // lower bytes are shown late by the same amounts, so a count is read whole and consistent.
  localparam int COUNTERS = 7;

  logic [15:0] count_add   [COUNTERS];
  logic [15:0] count_held  [COUNTERS];
  logic [7:0]  count_upper [COUNTERS];
  logic [7:0]  count_low   [COUNTERS];
  logic [7:0]  count_mid   [COUNTERS];
  logic [15:0] count_high  [COUNTERS];
  logic        carry_low   [COUNTERS];
  logic        carry_mid   [COUNTERS];
  logic [7:0]  low_late    [COUNTERS];
  logic [7:0]  low_shown   [COUNTERS];
  logic [7:0]  mid_shown   [COUNTERS];
  logic [8:0]  low_sum     [COUNTERS];
  logic [8:0]  mid_sum     [COUNTERS];

  assign count_add[0] = {15'd0, beat_take && ing_sop};
  assign count_add[1] = {15'd0, inc_cw_err};
  assign count_add[2] = {15'd0, inc_late};
  assign count_add[3] = {15'd0, inc_dup};
  assign count_add[4] = lost_add;
  assign count_add[5] = {15'd0, inc_timeout};
  assign count_add[6] = {15'd0, inc_disabled};

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      low_sum[k] = {1'b0, count_low[k]} + {1'b0, count_held[k][7:0]};
      mid_sum[k] = {1'b0, count_mid[k]} + {1'b0, count_upper[k]} + {8'd0, carry_low[k]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!core_rst_n) begin
        count_held[k] <= '0;
        count_upper[k] <= '0;
        count_low[k] <= '0;
        count_mid[k] <= '0;
        count_high[k] <= '0;
        carry_low[k] <= 1'b0;
        carry_mid[k] <= 1'b0;
        low_late[k] <= '0;
        low_shown[k] <= '0;
        mid_shown[k] <= '0;
      end else begin
        count_held[k] <= count_add[k];
        count_upper[k] <= count_held[k][15:8];
        count_low[k] <= low_sum[k][7:0];
        carry_low[k] <= low_sum[k][8];
        count_mid[k] <= mid_sum[k][7:0];
        carry_mid[k] <= mid_sum[k][8];
        count_high[k] <= count_high[k] + {15'd0, carry_mid[k]};
        low_late[k] <= count_low[k];
        low_shown[k] <= low_late[k];
        mid_shown[k] <= count_mid[k];
      end
    end
  end

  assign cnt_pkt_in = {count_high[0], mid_shown[0], low_shown[0]};
  assign cnt_cw_err = {count_high[1], mid_shown[1], low_shown[1]};
  assign cnt_late = {count_high[2], mid_shown[2], low_shown[2]};
  assign cnt_dup = {count_high[3], mid_shown[3], low_shown[3]};
  assign cnt_lost = {count_high[4], mid_shown[4], low_shown[4]};
  assign cnt_timeout = {count_high[5], mid_shown[5], low_shown[5]};
  assign cnt_disabled = {count_high[6], mid_shown[6], low_shown[6]};

endmodule
