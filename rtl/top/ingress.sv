module ingress
  import hopea_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 init_busy,

  input  logic                 pkt_valid,
  input  logic                 pkt_sop,
  input  logic                 pkt_eop,
  input  logic [BEAT_BITS-1:0] pkt_data,
  input  logic [3:0]           pkt_bcnt,
  input  logic [5:0]           pkt_pw,
  output logic                 pkt_ready,

  output logic                 ing_valid,
  input  logic                 ing_ready,
  output logic [BEAT_BITS-1:0] ing_data,
  output logic                 ing_sop,
  output logic                 ing_eop,
  output logic [3:0]           ing_bcnt,
  output logic [5:0]           ing_pw
);

  localparam int BEAT_WIDTH = BEAT_BITS + 12;
  localparam int COUNT_BITS = $clog2(DEPTH) + 1;

  // pin flops
  logic                 pin_valid;
  logic                 pin_ready;
  logic [BEAT_WIDTH-1:0] pin_beat;

  always_ff @(posedge core_clk) begin
    pin_beat <= {pkt_sop, pkt_eop, pkt_bcnt, pkt_pw, pkt_data};
  end

  // The ready seen at the pin is kept beside the valid, because a beat counts only when both were high
  // in the same cycle and no gate may sit in front of the pin flops.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= pkt_valid;
      pin_ready <= pkt_ready;
    end
  end

  // skid fifo
  logic                  push;
  logic                  pop;
  logic                  empty;
  logic                  skid_full;
  logic [BEAT_WIDTH-1:0] head;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;

  assign push = pin_valid && pin_ready;
  assign pop  = ing_valid && ing_ready;

  front_fifo #(
    .WIDTH(BEAT_WIDTH),
    .DEPTH(DEPTH)
  ) u_skid (
    .core_clk  (core_clk),
    .core_rst_n(core_rst_n),
    .push      (push),
    .push_data (pin_beat),
    .pop       (pop),
    .head      (head),
    .empty     (empty),
    .full      (skid_full),
    .count     (count)
  );

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
  end

  // Ready is granted only with room for the beat already in the pin flop and the beat of the coming
  // cycle, so no beat taken at the pins can find the fifo full.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      pkt_ready <= 1'b0;
    else
      pkt_ready <= !init_busy && (count_next <= COUNT_BITS'(DEPTH - 2));
  end

  // stream to pw_check
  assign ing_valid = !empty;
  assign {ing_sop, ing_eop, ing_bcnt, ing_pw, ing_data} = head;

endmodule
