module deq_arb
  import hopea_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  input  logic [PORTS-1:0]   deq_valid,
  input  logic [PORTS*5-1:0] deq_vc,

  output logic               dq_valid,
  output logic [7:0]         dq_queue
);

  // request registers
  logic [PORTS-1:0]   request_valid;
  logic [PORTS*5-1:0] request_vc;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= deq_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_vc <= deq_vc;
  end

  // request fifos
  logic [PORTS-1:0]   pending;
  logic [PORTS*5-1:0] pending_vc;
  logic [PORTS-1:0]   grant;

  for (genvar port = 0; port < PORTS; port++) begin : g_fifo
    logic [1:0] count;
    logic [4:0] first_vc;
    logic [4:0] second_vc;
    logic       take;
    logic       push;
    logic       slot;

    assign pending[port] = count != 2'd0 || request_valid[port];
    assign pending_vc[port * 5 +: 5] = count != 2'd0 ? first_vc : request_vc[port * 5 +: 5];

    // a request granted in the cycle it arrives bypasses the fifo
    assign take = grant[port] && count != 2'd0;
    assign push = request_valid[port] && !(grant[port] && count == 2'd0);
    assign slot = count[0] ^ take;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        count <= 2'd0;
      end else begin
        count <= count + 2'(push) - 2'(take);
      end
    end

    always_ff @(posedge core_clk) begin
      if (take) begin
        first_vc <= second_vc;
      end
      if (push && !slot) begin
        first_vc <= request_vc[port * 5 +: 5];
      end
      if (push && slot) begin
        second_vc <= request_vc[port * 5 +: 5];
      end
    end
  end

  // round robin
  // above marks the ports after the last winner. the doubled vector puts those ports ahead of the
  // rest, and a tree of 2:1 picks carries the queue number of its lowest pending entry to the
  // root, so the queue-state address never waits for a one-hot winner.
  function automatic logic [8:0] lowest_pending(input logic [2*PORTS-1:0] valid,
                                                input logic [PORTS*5-1:0] vcs);
    logic       level_valid [2*PORTS];
    logic [7:0] level_queue [2*PORTS];
    for (int i = 0; i < 2 * PORTS; i++) begin
      level_valid[i] = valid[i];
      level_queue[i] = {3'(i % PORTS), vcs[(i % PORTS) * 5 +: 5]};
    end
    for (int width = PORTS; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level_queue[i] = level_valid[2 * i] ? level_queue[2 * i] : level_queue[2 * i + 1];
        level_valid[i] = level_valid[2 * i] || level_valid[2 * i + 1];
      end
    end
    return {level_valid[0], level_queue[0]};
  endfunction

  logic [PORTS-1:0] above;
  logic             any_pending;
  logic [7:0]       winner_queue;
  logic [PORTS-1:0] first;
  logic [2:0]       gap;

  assign {any_pending, winner_queue} = lowest_pending({pending, pending & above}, pending_vc);
  assign first = any_pending ? PORTS'(1) << winner_queue[7:5] : '0;

  assign dq_valid = any_pending && gap == 3'd0;
  assign dq_queue = winner_queue;
  assign grant = dq_valid ? first : '0;

  // issues are spaced by one cell slot because egress sends one cell over seven beats and holds
  // no second cell.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      above <= '1;
      gap <= 3'd0;
    end else if (dq_valid) begin
      above <= ~((first << 1) - PORTS'(1));
      gap <= 3'(SLOT_CYCLES - 1);
    end else if (gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

endmodule
