module vc_lookup
  import hopea_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         init_busy,
  input  logic [7:0]   init_row,

  input  logic         cc_valid,
  output logic         cc_ready,
  input  logic [1:0]   cc_kind,
  input  logic [415:0] cc_data,
  input  logic [5:0]   cc_pw,
  input  logic [2:0]   cc_port,
  input  logic [8:0]   cc_head,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [7:0]   cmd_queue,
  output logic [415:0] cmd_data,
  output logic [8:0]   cmd_head,

  input  logic         vct_req,
  input  logic         vct_write,
  input  logic [15:2]  vct_addr,
  input  logic [31:0]  vct_wdata,
  output logic         vct_ack,
  output logic [31:0]  vct_rdata,

  output logic [31:0]  cnt_vc_miss
);

  logic        searching;
  logic        started;
  logic        waiting;
  logic        pending;
  logic        resolving;
  logic        ready_q;
  logic [4:0]  step;
  logic [4:0]  low;
  logic        low_equal;
  logic        first_needed;
  logic [2:0]  port;
  logic [33:0] key;
  logic        result_equal;
  logic [4:0]  result_vc;
  logic [2:0]  result_port;
  logic        result_hit;
  logic        result_here;
  logic        result_to_output;

  logic        table_ce;
  logic        table_we;
  logic [7:0]  table_addr;
  logic [33:0] table_wdata;
  logic [33:0] table_rdata;

  logic [4:0]  vc_map [256];
  logic [6:0]  map_row;
  logic [4:0]  pair_even;
  logic [4:0]  pair_odd;

  logic        host_pending;
  logic        host_write;
  logic [15:2] host_addr;
  logic [31:0] host_wdata;
  logic        host_is_map;
  logic        host_word1;
  logic [7:0]  host_entry;
  logic        host_exclusive;
  logic        between_lookups;
  logic        host_go;
  logic        host_table_read;
  logic        host_table_write;
  logic        host_read_wait;
  logic [27:0] staged;

  // cell key and control
  logic [33:0] cell_key;
  logic        is_cell;
  logic        final_step;
  logic        first_probe;
  logic        probing;
  logic        engine_free;
  logic        start;
  logic        take;

  assign cell_key = {cc_pw, cc_data[415:404], cc_data[403:388]};
  assign is_cell = !cc_kind[1];
  assign final_step = searching && (step == 5'd0 || (step[0] && !first_needed));
  assign first_probe = searching && step[0] && first_needed;
  assign probing = searching && !final_step;
  assign engine_free = !searching || final_step;
  assign take = cc_valid && ready_q;
  assign cc_ready = ready_q;

  // a cell taken on arrival starts even with the host waiting, as its key is held nowhere else,
  // and the host then gets the table in the final step of that lookup
  assign start = cc_valid && is_cell && !started && engine_free && !init_busy && (take || !host_exclusive);

  // bisection step on the table read
  logic        entry_live;
  logic        moved;
  logic        read_equal;
  logic [4:0]  low_next;
  logic [7:0]  probe_addr;

  assign entry_live = table_rdata[15:0] != 16'd0;
  assign moved = entry_live && (table_rdata <= key);
  assign read_equal = entry_live && (table_rdata == key);
  assign low_next = moved ? (low | step) : low;
  assign probe_addr = first_probe ? {port, 5'd0} : {port, low_next | (step >> 1)};

  // entry 0 is never a bisection probe, so a lookup still at entry 0 after the probe of entry 2
  // reads it in one extra step, decided a cycle early to keep it off the table read path
  logic        take_odd;
  logic        final_equal;

  assign take_odd = step[0] ? moved : low[0];
  assign final_equal = step[0] ? (moved ? read_equal : low_equal) : (low[0] ? low_equal : read_equal);

  // a cell moves to the command register once that is free and waits there, not yet valid,
  // until its lookup resolves, so the next item of the stream can already be presented
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      searching <= 1'b0;
      started <= 1'b0;
      waiting <= 1'b0;
      pending <= 1'b0;
      resolving <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      ready_q <= !init_busy && !take && !pending && (!cmd_valid || cmd_ready);
      resolving <= final_step;

      if (final_step) begin
        searching <= 1'b0;
      end

      if (resolving) begin
        pending <= 1'b0;
        waiting <= !pending && !take;
      end

      if (start) begin
        searching <= 1'b1;
        started <= 1'b1;
      end

      if (take) begin
        started <= 1'b0;
        waiting <= 1'b0;
        pending <= is_cell && !result_here;
      end
    end
  end

  // low_equal tells whether entry low holds the key
  always_ff @(posedge core_clk) begin
    if (start) begin
      port <= cc_port;
      key <= cell_key;
      low <= 5'd0;
      low_equal <= 1'b0;
      step <= 5'b10000;
    end

    if (probing) begin
      low <= low_next;
      step <= step >> 1;
      if (moved) begin
        low_equal <= read_equal;
      end
    end

    if (probing && step[1]) begin
      first_needed <= low_next == 5'd0;
    end

    if (final_step) begin
      result_equal <= final_equal;
      result_vc <= take_odd ? pair_odd : pair_even;
      result_port <= port;
    end
  end

  // the map row is registered so that the map mux starts from flops, and it follows the host
  // entry except from the last bisection probe to the final step
  always_ff @(posedge core_clk) begin
    if (probing && step[1]) begin
      map_row <= {port, low_next[4:1]};
    end else if (!first_probe) begin
      map_row <= vct_req ? (vct_addr[11] ? vct_addr[9:3] : vct_addr[10:4]) : host_entry[7:1];
    end
  end

  assign pair_even = vc_map[{map_row, 1'b0}];
  assign pair_odd = vc_map[{map_row, 1'b1}];

  // result one cycle after the final step, vc numbers at or above PORT_VCS never map
  assign result_hit = result_equal && (int'(result_vc) < PORT_VCS);
  assign result_here = waiting || (resolving && !pending);
  assign result_to_output = (resolving && pending) || (take && is_cell && result_here);

  // command register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cmd_valid <= 1'b0;
    end else if (take) begin
      cmd_valid <= !is_cell || (result_here && result_hit);
    end else if (resolving && pending) begin
      cmd_valid <= result_hit;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      cmd_kind <= cc_kind;
      cmd_data <= cc_data;
      cmd_head <= cc_head;
    end

    if (result_to_output) begin
      cmd_queue <= {result_port, result_vc};
    end
  end

  // miss count, one cycle late to keep the adder off the result path
  logic miss;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      miss <= 1'b0;
      cnt_vc_miss <= 32'd0;
    end else begin
      miss <= result_to_output && !result_hit;
      if (miss) begin
        cnt_vc_miss <= cnt_vc_miss + 32'd1;
      end
    end
  end

  // host requests
  assign host_is_map = host_addr[11];
  assign host_word1 = host_addr[2];
  assign host_entry = host_is_map ? host_addr[9:2] : host_addr[10:3];
  assign host_exclusive = host_pending && !(host_is_map && !host_write) && !(!host_is_map && host_write && !host_word1);
  assign between_lookups = !start && !probing && !host_read_wait && !init_busy;

  // map reads need only the map mux, so they may overlap a probe
  always_comb begin
    host_go = 1'b0;
    if (host_pending) begin
      if (host_is_map && !host_write) begin
        host_go = !final_step && !first_probe;
      end else if (!host_is_map && host_write && !host_word1) begin
        host_go = 1'b1;
      end else begin
        host_go = between_lookups;
      end
    end
  end

  assign host_table_read = host_go && !host_is_map && !host_write;
  assign host_table_write = host_go && !host_is_map && host_write && host_word1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_pending <= 1'b0;
      host_read_wait <= 1'b0;
      vct_ack <= 1'b0;
    end else begin
      vct_ack <= 1'b0;
      host_read_wait <= host_table_read;

      if (vct_req) begin
        host_pending <= 1'b1;
      end else if (host_go) begin
        host_pending <= 1'b0;
      end

      if (host_read_wait || (host_go && !host_table_read)) begin
        vct_ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (vct_req) begin
      host_write <= vct_write;
      host_addr <= vct_addr;
      host_wdata <= vct_wdata;
    end

    if (host_go && !host_is_map && host_write && !host_word1) begin
      staged <= host_wdata[27:0];
    end

    if (host_go && host_is_map && !host_write) begin
      vct_rdata <= {27'd0, host_entry[0] ? pair_odd : pair_even};
    end else if (host_read_wait) begin
      vct_rdata <= host_word1 ? {26'd0, table_rdata[33:28]} : {4'd0, table_rdata[27:0]};
    end else if (host_go && host_write) begin
      vct_rdata <= 32'd0;
    end
  end

  // vc map flops
  always_ff @(posedge core_clk) begin
    if (init_busy) begin
      vc_map[init_row] <= 5'd0;
    end else if (host_go && host_is_map && host_write) begin
      vc_map[host_entry] <= host_wdata[4:0];
    end
  end

  // vc table port, probes first as they carry the table read path
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = host_entry;
    table_wdata = {host_wdata[5:0], staged};
    if (probing) begin
      table_ce = 1'b1;
      table_addr = probe_addr;
    end else if (init_busy) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = init_row;
      table_wdata = 34'd0;
    end else if (start) begin
      table_ce = 1'b1;
      table_addr = {cc_port, 5'b10000};
    end else if (host_table_read || host_table_write) begin
      table_ce = 1'b1;
      table_we = host_table_write;
    end
  end

  sram_vc_table u_vc_table (
    .clk(core_clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wr_data(table_wdata),
    .rd_data(table_rdata)
  );

endmodule
