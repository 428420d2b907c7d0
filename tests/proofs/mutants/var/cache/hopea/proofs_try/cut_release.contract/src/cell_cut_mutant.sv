module cell_cut_mutant
  import hopea_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,

  input  logic                 pl_valid,
  output logic                 pl_ready,
  input  logic [BEAT_BITS-1:0] pl_data,
  input  logic [3:0]           pl_bcnt,
  input  logic                 pl_sop,
  input  logic                 pl_eop,
  input  logic [1:0]           pl_kind,
  input  logic [5:0]           pl_pw,
  input  logic [2:0]           pl_port,
  input  logic [8:0]           pl_head,

  output logic                 cc_valid,
  input  logic                 cc_ready,
  output logic [1:0]           cc_kind,
  output logic [CELL_BITS-1:0] cc_data,
  output logic [5:0]           cc_pw,
  output logic [2:0]           cc_port,
  output logic [8:0]           cc_head,

  output logic [31:0]          cnt_cell_in,
  output logic [31:0]          cnt_frag
);

  localparam int CELL_WORDS = CELL_BITS / 32;

  logic [31:0] cell_words [CELL_WORDS];
  logic [3:0]  fill;
  logic        end_pending;
  logic [5:0]  end_pw;
  logic [2:0]  end_port;

  // words of the beat
  logic        is_release;
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [1:0]  word_count;
  logic        partial;
  logic [4:0]  fill_sum;
  logic        completes;
  logic [3:0]  fill_after;
  logic        fragment;

  // The control word fills the upper half of the first beat, so the payload starts at its lower half
  // and every later beat carries two payload words.
  always_comb begin
    is_release = (pl_kind == CMD_RELEASE);
    if (pl_sop) begin
      first_word = pl_data[31:0];
      second_word = pl_data[31:0];
      word_count = {1'b0, pl_bcnt[3]};
      partial = !pl_bcnt[3] && (pl_bcnt > 4'd4);
    end else begin
      first_word = pl_data[63:32];
      second_word = pl_data[31:0];
      word_count = pl_bcnt[3] ? 2'd2 : {1'b0, pl_bcnt[2]};
      partial = !pl_bcnt[3] && (pl_bcnt[1:0] != 2'd0);
    end
    if (is_release)
      word_count = 2'd0;
    fill_sum = {1'b0, fill} + {3'd0, word_count};
    completes = (fill_sum >= 5'(CELL_WORDS));
    fill_after = completes ? 4'(fill_sum - 5'(CELL_WORDS)) : fill_sum[3:0];
    fragment = (fill_after != 4'd0) || partial;
  end

  // two-way aligner
  logic [CELL_BITS-1:0] assembled;

  always_comb begin
    for (int word = 0; word < CELL_WORDS; word++) begin
      if (word_count != 2'd0 && fill == 4'(word))
        assembled[CELL_BITS - 1 - 32 * word -: 32] = first_word;
      else if (word_count == 2'd2 && fill + 4'd1 == 4'(word))
        assembled[CELL_BITS - 1 - 32 * word -: 32] = second_word;
      else
        assembled[CELL_BITS - 1 - 32 * word -: 32] = cell_words[word];
    end
  end

  // handshake
  logic cell_held;
  logic frag_held;
  logic out_free;
  logic needs_out;
  logic take;
  logic end_now;

  assign out_free = !cc_valid || cc_ready;
  assign needs_out = is_release || completes;
  assign pl_ready = !end_pending && (!needs_out || out_free);
  assign take = pl_valid && pl_ready;
  assign end_now = take && pl_eop && !is_release && pl_kind == CMD_HOLD;

  always_ff @(posedge core_clk) begin
    if (take && !is_release) begin
      for (int word = 0; word < CELL_WORDS; word++) begin
        if (word_count != 2'd0 && fill == 4'(word))
          cell_words[word] <= first_word;
        else if (word_count == 2'd2 && fill + 4'd1 == 4'(word))
          cell_words[word] <= second_word;
      end
      if (word_count == 2'd2 && fill == 4'(CELL_WORDS - 1))
        cell_words[0] <= second_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill <= '0;
      end_pending <= 1'b0;
      cc_valid <= 1'b0;
      cell_held <= 1'b0;
      frag_held <= 1'b0;
      cnt_cell_in <= '0;
      cnt_frag <= '0;
    end else begin
      if (take)
        fill <= pl_eop ? 4'd0 : fill_after;

      cell_held <= take && completes && !is_release;
      frag_held <= take && pl_eop && !is_release && fragment;
      cnt_cell_in <= cnt_cell_in + {31'd0, cell_held};
      cnt_frag <= cnt_frag + {31'd0, frag_held};

      if (end_pending && out_free)
        end_pending <= 1'b0;
      else if (end_now && (completes || !out_free))
        end_pending <= 1'b1;

      if (out_free)
        cc_valid <= (take && needs_out) || (end_pending) || (end_now && !completes);
    end
  end

  // output register
  always_ff @(posedge core_clk) begin
    if (end_now) begin
      end_pw <= pl_pw;
      end_port <= pl_port;
    end
    if (out_free) begin
      if (end_pending) begin
        cc_kind <= CMD_HOLD_END;
        cc_pw <= end_pw;
        cc_port <= end_port;
      end else if (take && needs_out) begin
        cc_kind <= pl_kind;
        cc_pw <= pl_pw;
        cc_port <= pl_port;
        cc_head <= pl_head;
        if (!is_release)
          cc_data <= assembled;
      end else if (end_now) begin
        cc_kind <= CMD_HOLD_END;
        cc_pw <= pl_pw;
        cc_port <= pl_port;
      end
    end
  end

endmodule
