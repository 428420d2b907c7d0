module port_line
  import hopea_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [2*CELL_BITS-1:0]  cell_store_all,
  input  logic [1:0]              write_gray,
  input  logic                    snap_req,
  output logic [1:0]              take_gray,
  output logic [1:0]              free_gray,
  output logic [2*SLOT_BITS-1:0]  start_slot_all,
  output logic [SLOT_BITS-1:0]    slot_gray,
  output logic [17:0]             high_word,
  output logic [17:0]             low_word,
  output logic [31:0]             cells_hold,
  output logic [31:0]             idle_hold,
  output logic                    snap_ack
);

  localparam int LAST_WORD = 26;

  // The last TAIL_WORDS words of a user cell are copied into the tail register at word TAIL_COPY, and
  // the entry is freed there rather than after its last word, so that its refill has room for the
  // arbiter's longest wait.
  localparam int TAIL_WORDS = 18;
  localparam int TAIL_COPY = LAST_WORD - TAIL_WORDS;

  // write pointer from core_clk
  logic [1:0] write_sync;
  logic [1:0] write_count;

  sync_bit #(.WIDTH(2)) u_write_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_sync)
  );

  assign write_count = {write_sync[1], write_sync[1] ^ write_sync[0]};

  // slot sequencing
  logic [4:0] word_pos;
  logic current_user;
  logic current_entry;
  logic [1:0] take_count;
  logic [1:0] free_count;
  logic [SLOT_BITS-1:0] slot_count;
  logic start_high;
  logic start_low;
  logic slot_start;
  logic cell_ready;
  logic tail_copy;
  logic tail_loaded;
  logic [1:0] take_next;
  logic [1:0] free_next;
  logic [SLOT_BITS-1:0] slot_next;

  assign start_high = word_pos == 5'd0;
  assign start_low = word_pos == 5'(LAST_WORD);
  assign slot_start = start_high || start_low;
  assign cell_ready = write_count != take_count;
  assign tail_copy = current_user && (word_pos == 5'(TAIL_COPY) || word_pos == 5'(TAIL_COPY - 1));
  assign take_next = take_count + {1'b0, slot_start && cell_ready};
  assign free_next = free_count + {1'b0, tail_copy};
  assign slot_next = slot_count + {15'd0, slot_start};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_pos <= 5'd0;
      current_user <= 1'b0;
      current_entry <= 1'b0;
      tail_loaded <= 1'b0;
      take_count <= 2'd0;
      free_count <= 2'd0;
      slot_count <= '0;
      take_gray <= 2'd0;
      free_gray <= 2'd0;
      slot_gray <= '0;
    end else begin
      if (start_high) begin
        word_pos <= 5'd2;
      end else if (start_low) begin
        word_pos <= 5'd1;
      end else if (word_pos == 5'(LAST_WORD - 1)) begin
        word_pos <= 5'd0;
      end else begin
        word_pos <= word_pos + 5'd2;
      end
      if (slot_start) begin
        current_user <= cell_ready;
        current_entry <= take_count[0];
      end
      if (slot_start) begin
        tail_loaded <= 1'b0;
      end else if (tail_copy) begin
        tail_loaded <= 1'b1;
      end
      take_count <= take_next;
      free_count <= free_next;
      slot_count <= slot_next;
      take_gray <= take_next ^ (take_next >> 1);
      free_gray <= free_next ^ (free_next >> 1);
      slot_gray <= slot_next ^ (slot_next >> 1);
    end
  end

  // start slot of each entry, read by core_clk after the take pointer crosses
  logic [SLOT_BITS-1:0] start_slot [2];

  always_ff @(posedge clk) begin
    if (slot_start && cell_ready) begin
      start_slot[take_count[0]] <= slot_next;
    end
  end

  assign start_slot_all = {start_slot[1], start_slot[0]};

  // halfwords of both entries
  localparam int HALVES = CELL_BITS / 16;

  logic [15:0] half [2][HALVES];

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      for (int index = 0; index < HALVES; index++) begin
        half[entry][index] = cell_store_all[entry*CELL_BITS + CELL_BITS - 1 - 16*index -: 16];
      end
    end
  end

  // tail register
  logic tail_clk;
  logic [TAIL_WORDS-1:0][15:0] tail;

  clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_copy),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int index = 0; index < TAIL_WORDS; index++) begin
      tail[index] <= half[current_entry][TAIL_COPY + index];
    end
  end

  // HEC over the current header
  logic [31:0] header;
  logic [7:0] crc;
  logic [7:0] hec;

  assign header = {half[current_entry][0], half[current_entry][1]};

  always_comb begin
    crc = 8'h00;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      crc = {crc[6:0], 1'b0} ^ (crc[7] ^ header[bit_index] ? 8'h07 : 8'h00);
    end
    hec = crc ^ 8'h55;
  end

  // word select, the header takes one word more than its halfwords
  function automatic logic [15:0] cell_word(input logic user, input logic entry, input logic [4:0] index);
    if (!user) begin
      case (index)
        5'd0: return 16'h0000;
        5'd1: return 16'h0001;
        5'd2: return 16'h5200;
        default: return 16'h6a6a;
      endcase
    end
    if (tail_loaded && index > 5'(TAIL_COPY)) begin
      for (int word = 0; word < TAIL_WORDS; word++) begin
        if (int'(index) == TAIL_COPY + 1 + word) begin
          return tail[word];
        end
      end
    end
    case (index)
      5'd0: return half[entry][0];
      5'd1: return half[entry][1];
      5'd2: return {hec, 8'h00};
      default: return half[entry][index - 5'd1];
    endcase
  endfunction

  logic high_user;
  logic high_entry;
  logic [4:0] high_index;
  logic low_user;
  logic low_entry;
  logic [4:0] low_index;
  logic [15:0] high_data;
  logic [15:0] low_data;

  always_comb begin
    high_user = current_user;
    high_entry = current_entry;
    high_index = word_pos;
    low_user = current_user;
    low_entry = current_entry;
    low_index = word_pos + 5'd1;
    if (start_high) begin
      high_user = cell_ready;
      high_entry = take_count[0];
      low_user = cell_ready;
      low_entry = take_count[0];
    end
    if (start_low) begin
      low_user = cell_ready;
      low_entry = take_count[0];
      low_index = 5'd0;
    end
    high_data = cell_word(high_user, high_entry, high_index);
    low_data = cell_word(low_user, low_entry, low_index);
  end

  // word pair with soc and odd parity
  // The pair is reset so that the lane encoder, which feeds back on itself, never
  // picks up an unknown word in simulation while the pointer synchroniser fills.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_word <= '0;
      low_word <= '0;
    end else begin
      high_word <= {~^high_data, high_index == 5'd0, high_data};
      low_word <= {~^low_data, low_index == 5'd0, low_data};
    end
  end

  // cell counters and their snapshot for core_clk
  logic [31:0] cells_sent;
  logic [31:0] idle_sent;
  logic snap_sync;

  sync_bit u_snap_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cells_sent <= 32'd0;
      idle_sent <= 32'd0;
      cells_hold <= 32'd0;
      idle_hold <= 32'd0;
      snap_ack <= 1'b0;
    end else begin
      if (slot_start && cell_ready) begin
        cells_sent <= cells_sent + 32'd1;
      end
      if (slot_start && !cell_ready) begin
        idle_sent <= idle_sent + 32'd1;
      end
      if (snap_sync != snap_ack) begin
        cells_hold <= cells_sent;
        idle_hold <= idle_sent;
        snap_ack <= snap_sync;
      end
    end
  end

endmodule
