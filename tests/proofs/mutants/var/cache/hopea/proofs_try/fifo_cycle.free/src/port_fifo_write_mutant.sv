module port_fifo_write_mutant
  import hopea_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    line_up,
  input  logic                    cb_valid,
  input  logic                    cb_first,
  input  logic [4:0]              cb_vc,
  input  logic [63:0]             cb_data,
  input  logic [PORT_VCS*30-1:0]  vc_out_all,
  input  logic                    grant_valid,
  input  logic [1:0]              take_gray,
  input  logic [1:0]              free_gray,
  input  logic [2*SLOT_BITS-1:0]  start_slot_all,
  input  logic                    deq_max_clear,
  output logic [2*CELL_BITS-1:0]  cell_store_all,
  output logic [1:0]              write_gray,
  output logic                    fifo_room,
  output logic                    depart_valid,
  output logic [4:0]              depart_vc,
  output logic [SLOT_BITS-1:0]    depart_slot,
  output logic [7:0]              deq_max
);

  // pointers from pclk
  logic [1:0] take_sync;
  logic [1:0] free_sync;
  logic [1:0] take_count;
  logic [1:0] free_count;

  sync_bit #(.WIDTH(2)) u_take_sync (
    .clk (clk),
    .d   (take_gray),
    .q   (take_sync)
  );

  sync_bit #(.WIDTH(2)) u_free_sync (
    .clk (clk),
    .d   (free_gray),
    .q   (free_sync)
  );

  assign take_count = {take_sync[1], take_sync[1] ^ take_sync[0]};
  assign free_count = {free_sync[1], free_sync[1] ^ free_sync[0]};

  // cell bus beats
  logic first_beat;
  logic [1:0] pending;
  logic [1:0] pending_next;
  logic [1:0] drop_left;
  logic keep_cell;
  logic keep_now;
  logic [2:0] beat_count;
  logic [2:0] beat_now;
  logic entry_cell;
  logic entry_now;
  logic write_beat;
  logic last_beat;
  logic [1:0] alloc_count;
  logic [1:0] written_count;
  logic [1:0] written_next;

  assign first_beat = cb_valid && cb_first;
  assign pending_next = pending + {1'b0, grant_valid} - {1'b0, first_beat};
  assign keep_now = cb_first ? line_up && drop_left == 2'd0 : keep_cell;
  assign beat_now = cb_first ? 3'd0 : beat_count;
  assign entry_now = cb_first ? alloc_count[0] : entry_cell;
  assign write_beat = cb_valid && keep_now && line_up;
  assign last_beat = write_beat && beat_now == 3'd6;
  assign written_next = written_count + {1'b0, last_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 2'd0;
      drop_left <= 2'd0;
      keep_cell <= 1'b0;
      beat_count <= 3'd0;
    end else begin
      pending <= pending_next;
      if (!line_up) begin
        drop_left <= pending_next;
      end else if (first_beat && drop_left != 2'd0) begin
        drop_left <= drop_left - 2'd1;
      end
      if (cb_valid) begin
        keep_cell <= keep_now;
        beat_count <= beat_now + 3'd1;
      end
    end
    if (first_beat) begin
      entry_cell <= alloc_count[0];
    end
  end

  // write pointers
  always_ff @(posedge clk) begin
    if (!rst_n || !line_up) begin
      alloc_count <= 2'd0;
      written_count <= 2'd0;
      write_gray <= 2'd0;
    end else begin
      if (write_beat && cb_first) begin
        alloc_count <= alloc_count + 2'd1;
      end
      written_count <= written_next;
      write_gray <= written_next ^ (written_next >> 1);
    end
  end

  // header rewrite
  logic [29:0] vc_out;
  logic [31:0] header_in;
  logic clp_out;
  logic [63:0] header_word;

  assign vc_out = vc_out_all[cb_vc*30 +: 30];
  assign header_in = cb_data[63:32];

  always_comb begin
    case (vc_out[29:28])
      2'd1: clp_out = 1'b1;
      2'd2: clp_out = 1'b0;
      default: clp_out = header_in[0];
    endcase
  end

  // beat 0 flops are loaded only by a first beat, so they take the rewritten word directly
  assign header_word = {vc_out[27:16], vc_out[15:0], header_in[3:1], clp_out, cb_data[31:0]};

  // cell store, one clock gate per entry and beat
  wire [2*CELL_BITS-1:0] cell_store;
  logic [4:0] entry_vc [2];
  logic [2*CELL_BEATS-1:0] beat_enable;

  always_comb begin
    for (int i = 0; i < 2 * CELL_BEATS; i++) begin
      beat_enable[i] = write_beat && int'(entry_now) == i / CELL_BEATS && int'(beat_now) == i % CELL_BEATS;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar beat = 0; beat < CELL_BEATS; beat++) begin : g_beat
      localparam int WIDTH = beat == CELL_BEATS - 1 ? BEAT_BITS / 2 : BEAT_BITS;
      logic beat_clk;
      logic [WIDTH-1:0] stored;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (beat_enable[entry*CELL_BEATS + beat]),
        .test_enable (scan_en),
        .gclk        (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        if (beat == 0) begin
          stored <= header_word[BEAT_BITS-1 -: WIDTH];
        end else begin
          stored <= cb_data[BEAT_BITS-1 -: WIDTH];
        end
      end

      assign cell_store[entry*CELL_BITS + CELL_BITS - 1 - BEAT_BITS*beat -: WIDTH] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat && cb_first) begin
      entry_vc[entry_now] <= cb_vc;
    end
  end

  assign cell_store_all = cell_store;

  // room counts cells allocated and grants still to arrive
  logic [1:0] occupied;
  logic [2:0] committed;

  assign occupied = alloc_count - free_count;
  assign committed = {1'b0, occupied} + {1'b0, pending};
  assign fifo_room = committed < 3'd2;

  // departures
  logic [1:0] depart_count;

  always_ff @(posedge clk) begin
    if (!rst_n || !line_up) begin
      depart_count <= 2'd0;
      depart_valid <= 1'b0;
    end else begin
      depart_valid <= take_count != depart_count;
      if (take_count != depart_count) begin
        depart_count <= depart_count + 2'd1;
      end
    end
    depart_vc <= entry_vc[depart_count[0]];
    depart_slot <= start_slot_all[depart_count[0]*SLOT_BITS +: SLOT_BITS];
  end

  // grant to first word
  logic [7:0] cycle;
  logic [7:0] stamp [2];
  logic stamp_push;
  logic stamp_pop;
  logic [7:0] latency;

  assign latency = cycle - stamp[stamp_pop] + 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 8'd32;
      stamp_push <= 1'b0;
      stamp_pop <= 1'b0;
      deq_max <= 8'd0;
    end else begin
      cycle <= cycle + 8'd1;
      if (grant_valid) begin
        stamp_push <= !stamp_push;
      end
      if (first_beat) begin
        stamp_pop <= !stamp_pop;
      end
      if (deq_max_clear) begin
        deq_max <= 8'd0;
      end else if (write_beat && cb_first && latency > deq_max) begin
        deq_max <= latency;
      end
    end
    if (grant_valid) begin
      stamp[stamp_push] <= cycle;
    end
  end

endmodule
