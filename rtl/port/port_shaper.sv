module port_shaper
  import hopea_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    line_up,
  input  logic [SLOT_BITS-1:0]    slot_now,
  input  logic                    enq_valid,
  input  logic [4:0]              enq_vc,
  input  logic                    gcra_write,
  input  logic [4:0]              gcra_vc,
  input  logic [31:0]             gcra_data,
  input  logic                    depart_valid,
  input  logic [4:0]              depart_vc,
  input  logic [SLOT_BITS-1:0]    depart_slot,
  input  logic                    fifo_room,
  output logic                    grant_valid,
  output logic [4:0]              grant_vc,
  output logic [PORT_VCS*32-1:0]  gcra_all,
  output logic [PORT_VCS*16-1:0]  tat_all,
  output logic [PORT_VCS*10-1:0]  backlog_all
);

  localparam int GROUPS = (PORT_VCS + 7) / 8;
  localparam int LANES = 8;
  localparam int VCS = GROUPS * LANES;
  localparam int VC_BITS = $clog2(PORT_VCS);

  wire [PORT_VCS-1:0][15:0] period;
  wire [PORT_VCS-1:0][15:0] limit;
  logic [15:0] tat [PORT_VCS];
  logic [9:0] backlog [PORT_VCS];
  logic [PORT_VCS-1:0] in_flight;

  // line state
  logic line_seen;
  logic [SLOT_BITS-1:0] slot_seen;
  logic slot_moved;
  logic [1:0] queued;

  assign slot_moved = slot_now != slot_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_seen <= 1'b0;
    end else begin
      line_seen <= line_up;
    end
    slot_seen <= slot_now;
  end

  // departure: add T to both candidates, then keep the later one
  logic dep_read;
  logic [4:0] dep_vc_read;
  logic [15:0] dep_slot_read;
  logic [15:0] dep_tat_read;
  logic [15:0] dep_period_read;
  logic [15:0] dep_difference;
  logic dep_write;
  logic [PORT_VCS-1:0] dep_mask;
  logic dep_slot_later;
  logic [15:0] dep_from_slot;
  logic [15:0] dep_from_tat;
  logic [15:0] dep_tat_write;

  assign dep_difference = dep_slot_read - dep_tat_read;
  assign dep_tat_write = dep_slot_later ? dep_from_slot : dep_from_tat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dep_read <= 1'b0;
      dep_write <= 1'b0;
      dep_mask <= '0;
    end else begin
      dep_read <= depart_valid && line_up;
      dep_write <= dep_read;
      for (int v = 0; v < PORT_VCS; v++) begin
        dep_mask[v] <= dep_read && int'(dep_vc_read) == v;
      end
    end
    dep_vc_read <= depart_vc;
    dep_slot_read <= depart_slot;
    dep_tat_read <= tat[depart_vc[VC_BITS-1:0]];
    dep_period_read <= period[depart_vc[VC_BITS-1:0]];
    dep_slot_later <= !dep_difference[15] && dep_difference != 16'd0;
    dep_from_slot <= dep_slot_read + dep_period_read;
    dep_from_tat <= dep_tat_read + dep_period_read;
  end

  // pass control
  // A slot change can be seen up to five cycles before its departure reaches TAT
  // and the queued count, and a pass started in that gap would take an earliest
  // slot one too late. Passes wait this long after a slot change.
  localparam logic [2:0] SLOT_SETTLE = 3'd5;
  localparam logic [3:0] LAST_STEP = 4'd8;

  logic [2:0] settle;
  logic [3:0] step;
  logic disturb;
  logic pass_start;
  logic [15:0] earliest_n;
  logic [15:0] slot_pass;

  assign disturb = !line_up || !line_seen || slot_moved || dep_write || gcra_write || grant_valid;
  assign pass_start = settle == 3'd0 && (step == 4'd0 || step == LAST_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd1;
      step <= 4'd0;
    end else if (disturb) begin
      step <= 4'd0;
      if (slot_moved || !line_up) begin
        settle <= SLOT_SETTLE;
      end else if (settle == 3'd0) begin
        settle <= 3'd1;
      end
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end else if (pass_start) begin
      step <= 4'd1;
    end else begin
      step <= step + 4'd1;
    end
    if (pass_start) begin
      earliest_n <= ~(slot_now + 16'd1 + {14'd0, queued});
      slot_pass <= slot_now;
    end
  end

  // issue one group of eight per cycle
  logic issue;
  logic [1:0] issue_group;
  logic evaluate;
  logic [1:0] eval_group;
  logic [15:0] lane_tat [LANES];
  logic [15:0] lane_limit [LANES];
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_idle;

  assign issue = !disturb && settle == 3'd0 && step >= 4'd1 && step <= 4'd4;
  assign issue_group = 2'(step - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evaluate <= 1'b0;
    end else begin
      evaluate <= issue;
    end
    eval_group <= issue_group;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_tat[lane] <= 16'd0;
      lane_limit[lane] <= 16'd0;
      lane_ready[lane] <= 1'b0;
      lane_idle[lane] <= 1'b0;
      for (int group = 0; group < GROUPS; group++) begin
        if (int'(issue_group) == group && group * LANES + lane < PORT_VCS) begin
          lane_tat[lane] <= tat[group*LANES + lane];
          lane_limit[lane] <= limit[group*LANES + lane];
          lane_ready[lane] <= period[group*LANES + lane] != 16'd0 && backlog[group*LANES + lane] != 10'd0 && !in_flight[group*LANES + lane];
          lane_idle[lane] <= (backlog[group*LANES + lane] == 10'd0 || period[group*LANES + lane] == 16'd0)
                             && !in_flight[group*LANES + lane];
        end
      end
    end
  end

  // eligibility in two adds, then catch-up
  // A VC that cannot be granted (backlog 0 or T = 0) and has no cell in flight follows the count once its TAT
  // falls behind, so that no wait of any length makes an old TAT read as a future one. A VC that can be granted
  // falls behind the count only while round robin serves the others.
  logic [15:0] lane_excess [LANES];
  logic [15:0] lane_lag [LANES];
  logic [15:0] lane_offset [LANES];
  logic [LANES-1:0] offset_ready;
  logic [LANES-1:0] lane_behind;
  logic offset_valid;
  logic [1:0] offset_group;
  logic [15:0] lane_due [LANES];
  logic [LANES-1:0] lane_eligible;
  logic [VCS-1:0] eligible;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_excess[lane] = lane_tat[lane] - lane_limit[lane];
      lane_lag[lane] = lane_tat[lane] - slot_pass;
      lane_due[lane] = lane_offset[lane] + earliest_n;
      lane_eligible[lane] = offset_ready[lane] && lane_due[lane][15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= evaluate;
    end
    offset_group <= eval_group;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_offset[lane] <= lane_excess[lane];
      offset_ready[lane] <= lane_ready[lane];
      lane_behind[lane] <= lane_idle[lane] && lane_lag[lane][15];
    end
  end

  logic [PORT_VCS-1:0] catch_mask;
  logic [15:0] catch_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
      catch_mask <= '0;
    end else begin
      // write bit by bit, not as a part-select at offset_group*LANES, because yosys
      // turns that write into a negative-offset shift that verilator reads as offset 0
      for (int v = 0; v < VCS; v++) begin
        if (offset_valid && int'(offset_group) == v / LANES) begin
          eligible[v] <= lane_eligible[v % LANES];
        end
      end
      for (int v = 0; v < PORT_VCS; v++) begin
        catch_mask[v] <= offset_valid && int'(offset_group) == v / LANES && lane_behind[v % LANES];
      end
    end
    catch_slot <= slot_pass;
  end

  // round robin in two stages
  logic [4:0] last_vc;
  logic [VCS-1:0] above_last;
  logic [VCS-1:0] eligible_above;
  logic [GROUPS-1:0] group_any_above;
  logic [GROUPS-1:0] group_any;
  logic [2:0] group_first_above [GROUPS];
  logic [2:0] group_first [GROUPS];

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      above_last[v] = v > int'(last_vc);
    end
    eligible_above = eligible & above_last;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] <= eligible[g*LANES +: LANES] != '0;
      group_any_above[g] <= eligible_above[g*LANES +: LANES] != '0;
      group_first[g] <= 3'd0;
      group_first_above[g] <= 3'd0;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (eligible[g*LANES + lane]) begin
          group_first[g] <= 3'(lane);
        end
        if (eligible_above[g*LANES + lane]) begin
          group_first_above[g] <= 3'(lane);
        end
      end
    end
  end

  logic pick_found;
  logic [4:0] pick_vc;

  always_comb begin
    pick_found = 1'b0;
    pick_vc = 5'd0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        pick_found = 1'b1;
        pick_vc = {2'(g), group_first[g]};
      end
    end
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any_above[g]) begin
        pick_vc = {2'(g), group_first_above[g]};
      end
    end
  end

  // held pick
  // A pass's pick that finds the FIFO full is kept and granted as soon as an entry is freed. Later slot
  // changes and departures only move the earliest slot on, so the held VC stays eligible. A grant or a
  // write of T and L drops it.
  logic pass_pick;
  logic held_valid;
  logic [4:0] held_vc;
  logic held_grant;

  assign pass_pick = !disturb && settle == 3'd0 && step == LAST_STEP && pick_found;
  assign held_grant = held_valid && fifo_room && line_up && line_seen && !grant_valid && !gcra_write;

  // grant
  logic grant_now;
  logic [4:0] grant_pick;

  assign grant_now = held_grant || (pass_pick && fifo_room);
  assign grant_pick = held_grant ? held_vc : pick_vc;

  always_ff @(posedge clk) begin
    if (!rst_n || !line_up || grant_now || gcra_write) begin
      held_valid <= 1'b0;
    end else if (pass_pick) begin
      held_valid <= 1'b1;
    end
    if (pass_pick) begin
      held_vc <= pick_vc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      last_vc <= 5'd0;
    end else begin
      grant_valid <= grant_now;
      if (grant_now) begin
        last_vc <= grant_pick;
      end
    end
    grant_vc <= grant_pick;
  end

  // cells granted and not yet departed
  always_ff @(posedge clk) begin
    if (!rst_n || !line_up) begin
      queued <= 2'd0;
    end else if (grant_valid && !dep_write) begin
      queued <= queued + 2'd1;
    end else if (dep_write && !grant_valid) begin
      queued <= queued - 2'd1;
    end
  end

  // per-VC state
  logic [PORT_VCS-1:0] enq_hit;
  logic [PORT_VCS-1:0] grant_hit;

  always_comb begin
    for (int v = 0; v < PORT_VCS; v++) begin
      enq_hit[v] = enq_valid && int'(enq_vc) == v;
      grant_hit[v] = grant_valid && int'(grant_vc) == v;
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < PORT_VCS; v++) begin
      if (!rst_n) begin
        backlog[v] <= 10'd0;
      end else begin
        if (enq_hit[v] && !grant_hit[v]) begin
          backlog[v] <= backlog[v] + 10'd1;
        end else if (grant_hit[v] && !enq_hit[v]) begin
          backlog[v] <= backlog[v] - 10'd1;
        end
      end

      if (!rst_n || !line_up) begin
        in_flight[v] <= 1'b0;
      end else if (grant_hit[v]) begin
        in_flight[v] <= 1'b1;
      end else if (dep_mask[v]) begin
        in_flight[v] <= 1'b0;
      end

      if (!rst_n || !line_seen) begin
        tat[v] <= 16'd0;
      end else if (dep_mask[v]) begin
        tat[v] <= dep_tat_write;
      end else if (catch_mask[v]) begin
        tat[v] <= catch_slot;
      end
    end
  end

  // T and L, one clock gate per VC
  // The fields keep GCRA_BITS bits, so a TAT is never more than T + L = 32,766 slots ahead of the count,
  // inside the signed 16-bit range of the slot compares above.
  logic [PORT_VCS-1:0] gcra_enable;

  always_comb begin
    for (int v = 0; v < PORT_VCS; v++) begin
      gcra_enable[v] = !rst_n || (gcra_write && int'(gcra_vc) == v);
    end
  end

  for (genvar number = 0; number < PORT_VCS; number++) begin : g_gcra
    logic gcra_clk;
    logic [GCRA_BITS-1:0] stored_period;
    logic [GCRA_BITS-1:0] stored_limit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (gcra_enable[number]),
      .test_enable (scan_en),
      .gclk        (gcra_clk)
    );

    always_ff @(posedge gcra_clk) begin
      if (!rst_n) begin
        stored_period <= '0;
        stored_limit <= '0;
      end else begin
        stored_period <= gcra_data[GCRA_BITS-1:0];
        stored_limit <= gcra_data[16 +: GCRA_BITS];
      end
    end

    assign period[number] = 16'(stored_period);
    assign limit[number] = 16'(stored_limit);
  end

  always_comb begin
    for (int v = 0; v < PORT_VCS; v++) begin
      gcra_all[v*32 +: 32] = {limit[v], period[v]};
      tat_all[v*16 +: 16] = tat[v];
      backlog_all[v*10 +: 10] = backlog[v];
    end
  end

endmodule
