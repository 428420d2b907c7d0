`timescale 1ns/1ps

module hopea_pwe_tb;

  localparam int PORTS = 8;
  localparam int VCS = 32;
  localparam int MAX_HOST = 32768;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_CELLS = 16384;
  localparam int COUNTERS = 14;
  localparam int ERROR_LIMIT = 30;

  localparam logic [31:0] ID_VALUE = 32'h4850_5745;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_SWEEP_LIMIT = 16'h0008;
  localparam logic [15:0] ADDR_FREE_CELLS = 16'h0010;
  localparam logic [15:0] ADDR_COUNTERS = 16'h0020;
  localparam logic [15:0] PORT_WINDOW = 16'h8000;
  localparam logic [11:0] OFFSET_DEQ_MAX = 12'h804;
  localparam logic [11:0] OFFSET_SLOT_COUNT = 12'h810;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_READ_MASKED = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;
  localparam logic [3:0] OP_SEND = 4'd5;
  localparam logic [3:0] OP_DRAIN = 4'd6;
  localparam logic [3:0] OP_HOLD_LINE = 4'd7;
  localparam logic [3:0] OP_FREE_LINE = 4'd8;
  localparam logic [3:0] OP_READ_AT_MOST = 4'd9;
  localparam logic [3:0] OP_CHECK_SPACING = 4'd10;
  localparam logic [3:0] OP_READ_NEXT = 4'd11;
  localparam logic [3:0] OP_HOLD_AT_WORD = 4'd12;
  localparam logic [3:0] OP_FREE_HELD = 4'd13;

  // reset lengths and the init bound
  localparam realtime RST_N_LENGTH = 12.0;
  localparam realtime HRESETN_LENGTH = 16.0;
  localparam int INIT_CYCLES = 256;

  // clocks
  localparam realtime HCLK_PERIOD = 4.0;
  localparam realtime PCLK_PERIOD [PORTS] = '{3.200, 3.205, 3.195, 3.210, 3.190, 3.215, 3.185, 3.208};
  localparam realtime PCLK_PHASE [PORTS] = '{0.31, 1.87, 0.94, 2.53, 1.26, 0.07, 2.95, 1.61};

  realtime core_period = 0.889;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [PORTS-1:0] pclk = '0;
  bit [PORTS-1:0] pclk_run = '1;

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #1.13;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2);
    end
  end

  for (genvar n = 0; n < PORTS; n++) begin : gen_pclk
    initial begin
      automatic realtime high = $floor(PCLK_PERIOD[n] * 500.0) / 1000.0;
      #(PCLK_PHASE[n]);
      forever begin
        wait (pclk_run[n]);
        pclk[n] = 1'b1;
        #(high);
        pclk[n] = 1'b0;
        #(PCLK_PERIOD[n] - high);
      end
    end
  end

  // design under test
  logic        rst_n = 1'b1;
  logic        ahb_hresetn = 1'b1;
  logic        scan_mode = 1'b0;
  logic        pkt_valid = 1'b0;
  logic        pkt_sop = 1'b0;
  logic        pkt_eop = 1'b0;
  logic [63:0] pkt_data = '0;
  logic [3:0]  pkt_bcnt = 4'd8;
  logic [5:0]  pkt_pw = '0;
  logic        pkt_ready;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] txd [PORTS];
  logic [PORTS-1:0] txsoc;
  logic [PORTS-1:0] txpar;
  logic [PORTS-1:0] txc;
  logic [17:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  hopea_pwe dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .pclk0         (pclk[0]),
    .pclk1         (pclk[1]),
    .pclk2         (pclk[2]),
    .pclk3         (pclk[3]),
    .pclk4         (pclk[4]),
    .pclk5         (pclk[5]),
    .pclk6         (pclk[6]),
    .pclk7         (pclk[7]),
    .rst_n         (rst_n),
    .ahb_hresetn   (ahb_hresetn),
    .pkt_valid     (pkt_valid),
    .pkt_sop       (pkt_sop),
    .pkt_eop       (pkt_eop),
    .pkt_data      (pkt_data),
    .pkt_bcnt      (pkt_bcnt),
    .pkt_pw        (pkt_pw),
    .pkt_ready     (pkt_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .txd0          (txd[0]),
    .txd1          (txd[1]),
    .txd2          (txd[2]),
    .txd3          (txd[3]),
    .txd4          (txd[4]),
    .txd5          (txd[5]),
    .txd6          (txd[6]),
    .txd7          (txd[7]),
    .txsoc0        (txsoc[0]),
    .txsoc1        (txsoc[1]),
    .txsoc2        (txsoc[2]),
    .txsoc3        (txsoc[3]),
    .txsoc4        (txsoc[4]),
    .txsoc5        (txsoc[5]),
    .txsoc6        (txsoc[6]),
    .txsoc7        (txsoc[7]),
    .txpar0        (txpar[0]),
    .txpar1        (txpar[1]),
    .txpar2        (txpar[2]),
    .txpar3        (txpar[3]),
    .txpar4        (txpar[4]),
    .txpar5        (txpar[5]),
    .txpar6        (txpar[6]),
    .txpar7        (txpar[7]),
    .txc0          (txc[0]),
    .txc1          (txc[1]),
    .txc2          (txc[2]),
    .txc3          (txc[3]),
    .txc4          (txc[4]),
    .txc5          (txc[5]),
    .txc6          (txc[6]),
    .txc7          (txc[7]),
    .scan_en       (1'b0),
    .scan_mode     (scan_mode),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // failures
  int errors = 0;
  int lane_errors [PORTS];

  function automatic int total_errors();
    int sum = errors;
    for (int n = 0; n < PORTS; n++)
      sum += lane_errors[n];
    return sum;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL at %0t: %s", $realtime, text);
  endfunction

  always @(errors) begin
    if (total_errors() >= ERROR_LIMIT)
      finish_run();
  end

  // case files
  string test_name;
  string case_folder;
  logic [63:0] host_ops [MAX_HOST];
  logic [79:0] beats [MAX_BEATS];
  logic [439:0] expected_cells [MAX_CELLS];
  logic [31:0] expected_counters [COUNTERS];
  int host_count = 0;
  int beat_count = 0;
  int expected_count = 0;
  int packet_of [MAX_BEATS];
  int packet_count = 0;

  task automatic read_case_file(string name, output string path);
    int handle;
    path = {case_folder, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case();
    string path;
    string root = "tests/cases";

    // the resets run replays the workload case, which loads every port, unless +case names another
    string name = test_name == "resets" ? "workload" : test_name;

    void'($value$plusargs("cases=%s", root));
    void'($value$plusargs("case=%s", name));
    case_folder = {root, "/", name};

    for (int i = 0; i < MAX_HOST; i++)
      host_ops[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++)
      beats[i] = '1;
    for (int i = 0; i < MAX_CELLS; i++)
      expected_cells[i] = '1;
    for (int i = 0; i < COUNTERS; i++)
      expected_counters[i] = '1;

    read_case_file("host.hex", path);
    $readmemh(path, host_ops);
    read_case_file("beats.hex", path);
    $readmemh(path, beats);
    read_case_file("cells.hex", path);
    $readmemh(path, expected_cells);
    read_case_file("counters.hex", path);
    $readmemh(path, expected_counters);

    // an all-ones entry is unused, since no valid line of any file is all ones
    host_count = 0;
    while (host_count < MAX_HOST && host_ops[host_count] !== '1)
      host_count++;
    beat_count = 0;
    while (beat_count < MAX_BEATS && beats[beat_count] !== '1)
      beat_count++;
    expected_count = 0;
    while (expected_count < MAX_CELLS && expected_cells[expected_count] !== '1)
      expected_count++;
    if (expected_counters[COUNTERS - 1] === '1)
      fail($sformatf("counters.hex holds fewer than %0d words", COUNTERS));

    packet_count = 0;
    for (int i = 0; i < beat_count; i++) begin
      if (beats[i][75])
        packet_count++;
      packet_of[i] = packet_count - 1;
    end

    $display("case %s: %0d host operations, %0d beats in %0d packets, %0d expected cells",
             case_folder, host_count, beat_count, packet_count, expected_count);
    if (host_count == 0)
      fail("host.hex is empty");
  endtask

  // packet stream
  bit stream_on = 0;
  int beat_index = 0;
  int gap_left = -1;
  int packet_allowance = 0;
  longint core_cycle = 0;
  longint first_taken_cycle = -1;
  longint last_taken_cycle = -1;
  int packet_bytes = 0;
  int cells_accepted = 0;
  int stalled_cycles = 0;

  function automatic void note_beat(logic [79:0] beat);
    if (first_taken_cycle < 0)
      first_taken_cycle = core_cycle;
    last_taken_cycle = core_cycle;
    if (beat[75])
      packet_bytes = 0;
    packet_bytes += int'(beat[73:70]);
    if (beat[74] && packet_bytes >= 4)
      cells_accepted += (packet_bytes - 4) / 52;
  endfunction

  // inputs are driven and outputs sampled on the falling edge, because Verilator can show the design a value
  // that a testbench coroutine assigns at the active edge on that same edge
  bit will_take = 0;

  always @(posedge core_clk)
    core_cycle++;

  always @(negedge core_clk) begin
    if (stream_on) begin
      if (will_take) begin
        note_beat(beats[beat_index]);
        beat_index++;
        gap_left = -1;
      end
      if (!pkt_valid || will_take) begin
        if (beat_index < beat_count && packet_of[beat_index] < packet_allowance) begin
          if (gap_left < 0)
            gap_left = int'(beats[beat_index][79:76]);
          if (gap_left > 0) begin
            gap_left--;
            pkt_valid = 1'b0;
          end else begin
            pkt_valid = 1'b1;
            pkt_sop = beats[beat_index][75];
            pkt_eop = beats[beat_index][74];
            pkt_bcnt = beats[beat_index][73:70];
            pkt_pw = beats[beat_index][69:64];
            pkt_data = beats[beat_index][63:0];
          end
        end else begin
          pkt_valid = 1'b0;
        end
      end
      will_take = pkt_valid && pkt_ready === 1'b1;
      if (pkt_valid && !will_take)
        stalled_cycles++;
    end
  end

  function automatic bit stream_done();
    return (beat_index >= beat_count || packet_of[beat_index] >= packet_allowance) && !pkt_valid;
  endfunction

  task automatic start_stream();
    beat_index = 0;
    gap_left = -1;
    packet_allowance = 0;
    first_taken_cycle = -1;
    last_taken_cycle = -1;
    cells_accepted = 0;
    stalled_cycles = 0;
    will_take = 0;
    stream_on = 1;
  endtask

  // ready is a flop output with a synchronous reset, so it may lag rst_n by the synchroniser and one register
  bit reset_has_acted = 0;
  int core_cycles_in_reset = 0;
  int core_cycles_out_of_reset = 0;

  always @(negedge core_clk) begin
    if (!rst_n && !scan_mode) begin
      core_cycles_in_reset++;
      core_cycles_out_of_reset = 0;
      if (core_cycles_in_reset > 4 && pkt_ready !== 1'b0)
        fail("pkt_ready is not low during rst_n");
    end else begin
      core_cycles_in_reset = 0;
      core_cycles_out_of_reset++;
      if (core_cycles_out_of_reset <= INIT_CYCLES && reset_has_acted && pkt_ready !== 1'b0)
        fail($sformatf("pkt_ready high %0d core cycles after rst_n, before the tables can be cleared",
                       core_cycles_out_of_reset));
    end
  end

  // AHB-Lite master
  bit ahb_busy = 0;
  int hclk_cycles_in_reset = 0;
  bit reset_transfer = 0;

  always @(negedge hclk) begin
    if ((!rst_n && !scan_mode) || !ahb_hresetn) begin
      hclk_cycles_in_reset++;
      if (hclk_cycles_in_reset > 2 && !reset_transfer && ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout is not high while the hclk side is in reset");
    end else begin
      hclk_cycles_in_reset = 0;
    end
  end

  task automatic ahb_lock();
    while (ahb_busy)
      @(negedge hclk);
    ahb_busy = 1;
  endtask

  task automatic ahb_unlock();
    ahb_busy = 0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              input bit immediate = 0);
    bit error_first = 0;

    if (!immediate)
      @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (ahb_hreadyout !== 1'b1)
      @(negedge hclk);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write ? wdata : 32'h0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1)
        error_first = 1;
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error && !error_first)
      fail($sformatf("ERROR response at %04h without its first cycle", address));
    if (!error && ahb_hresp !== 1'b0)
      fail($sformatf("unknown HRESP at %04h", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_lock();
    ahb_transfer(1, address, data, 3'd2, unused, error);
    ahb_unlock();
    if (error)
      fail($sformatf("write of %08h to %04h answered ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, input bit immediate = 0);
    bit error;
    ahb_lock();
    ahb_transfer(0, address, 32'h0, 3'd2, data, error, immediate);
    ahb_unlock();
    if (error)
      fail($sformatf("read of %04h answered ERROR", address));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] address, input logic [2:0] size,
                                  input string reason);
    logic [31:0] data;
    bit error;
    ahb_lock();
    ahb_transfer(write, address, 32'hA5A5_A5A5, size, data, error);
    ahb_unlock();
    if (!error)
      fail($sformatf("%s access to %04h (size %0d) answered OKAY", reason, address, size));
  endtask

  task automatic wait_init();
    logic [31:0] data;
    bit error;
    int attempts = 0;
    forever begin
      ahb_lock();
      ahb_transfer(0, ADDR_STATUS, 32'h0, 3'd2, data, error);
      ahb_unlock();
      if (!error) begin
        if (!data[0])
          fail("STATUS read OKAY before init done");
        break;
      end
      attempts++;
      if (attempts > 400) begin
        fail("init never finished");
        finish_run();
      end
    end
    read_check(ADDR_ID, ID_VALUE, '1);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input bit immediate = 0);
    logic [31:0] data;
    ahb_read(address, data, immediate);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %04h = %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // shaper settings seen in host writes
  logic [15:0] gcra_increment [PORTS][VCS];
  logic [15:0] gcra_limit [PORTS][VCS];
  int gcra_grace [PORTS][VCS];
  bit gcra_written [PORTS][VCS];

  function automatic void note_host_write(logic [15:0] address, logic [31:0] data);
    int port;
    int vc;
    if (address[15] && address[11:9] == 3'd0 && address[3:0] == 4'h4) begin
      port = int'(address[14:12]);
      vc = int'(address[8:4]);
      gcra_increment[port][vc] = 16'(data[13:0]);
      gcra_limit[port][vc] = 16'(data[29:16]);
      gcra_written[port][vc] = 1;
      theoretical_time[port][vc] = -(64'sd1 << 40);
      widest_spacing[port][vc] = 0;
      spaced_cells[port][vc] = 0;

      // cells granted under the old setting can still be in flight
      if (cells_of_vc[port][vc] != 0)
        gcra_grace[port][vc] = 2;
    end
  endfunction

  // scoreboard
  localparam longint NO_TAT = -(64'sd1 << 40);
  localparam int OFFSET_UNKNOWN = 1 << 30;

  logic [431:0] lane_cell [PORTS];
  realtime lane_cell_start [PORTS];
  int lane_cell_slot [PORTS];
  int lane_user_cells [PORTS];
  int lane_idle_cells [PORTS];
  int lane_slots [PORTS];
  int lane_word [PORTS];
  logic [31:0] lane_header [PORTS];
  bit [PORTS-1:0] judge = '0;

  int expected_queue [PORTS][VCS][$];
  int outstanding = 0;
  int received = 0;
  int received_on_port [PORTS];
  longint theoretical_time [PORTS][VCS];
  longint departure_tat [PORTS][VCS];
  int offset_low [PORTS];
  int offset_high [PORTS];
  int last_slot [PORTS][VCS];
  int widest_spacing [PORTS][VCS];
  int spaced_cells [PORTS][VCS];
  int cells_of_vc [PORTS][VCS];
  realtime first_cell_time [PORTS];
  realtime last_cell_time [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : gen_lane
    lane_monitor #(.PORT(n)) u_monitor (
      .pclk       (pclk[n]),
      .txc        (txc[n]),
      .txd        (txd[n]),
      .txsoc      (txsoc[n]),
      .txpar      (txpar[n]),
      .judge      (judge[n]),
      .octets     (lane_cell[n]),
      .cell_start (lane_cell_start[n]),
      .cell_slot  (lane_cell_slot[n]),
      .user_cells (lane_user_cells[n]),
      .idle_cells (lane_idle_cells[n]),
      .slots      (lane_slots[n]),
      .word       (lane_word[n]),
      .header     (lane_header[n]),
      .errors     (lane_errors[n])
    );

    always @(lane_user_cells[n])
      if (lane_user_cells[n] != 0)
        score_cell(n, lane_cell[n], lane_cell_slot[n], lane_cell_start[n]);

    always @(lane_errors[n])
      if (total_errors() >= ERROR_LIMIT)
        finish_run();
  end

  function automatic void clear_scoreboard();
    received = 0;
    for (int port = 0; port < PORTS; port++) begin
      received_on_port[port] = 0;
      first_cell_time[port] = 0;
      last_cell_time[port] = 0;
      for (int vc = 0; vc < VCS; vc++) begin
        expected_queue[port][vc].delete();
        theoretical_time[port][vc] = -(64'sd1 << 40);
        last_slot[port][vc] = 0;
        widest_spacing[port][vc] = 0;
        spaced_cells[port][vc] = 0;
        cells_of_vc[port][vc] = 0;
        gcra_increment[port][vc] = 16'd0;
        gcra_limit[port][vc] = 16'd0;
        gcra_grace[port][vc] = 0;
        gcra_written[port][vc] = 0;
        departure_tat[port][vc] = NO_TAT;
      end
      offset_low[port] = -OFFSET_UNKNOWN;
      offset_high[port] = OFFSET_UNKNOWN;
    end
    for (int i = 0; i < expected_count; i++)
      expected_queue[int'(expected_cells[i][439:437])][int'(expected_cells[i][436:432])].push_back(i);
    outstanding = expected_count;
  endfunction

  function automatic void score_cell(int port, logic [431:0] octets, int slot, realtime start);
    int vc = -1;
    int depth = 0;
    bit whole = 1;
    longint earliest;

    // look for the cell at the head of a queue, then deeper, then by its payload alone
    for (int pass = 0; pass < 3 && vc < 0; pass++) begin
      for (int v = 0; v < VCS && vc < 0; v++) begin
        for (int k = 0; k < expected_queue[port][v].size() && (pass != 0 || k == 0); k++) begin
          logic [431:0] entry = expected_cells[expected_queue[port][v][k]][431:0];
          if (pass < 2 ? entry == octets : entry[383:0] == octets[383:0]) begin
            vc = v;
            depth = k;
            whole = pass < 2;
            break;
          end
        end
      end
    end
    if (vc < 0) begin
      fail($sformatf("port %0d sent a cell that is in no VC queue: header %08h payload %h...",
                     port, octets[431:400], octets[383:320]));
      return;
    end

    if (depth != 0)
      fail($sformatf("port %0d VC %0d sent cell %0d of its queue while %0d before it are still missing",
                     port, vc, cells_of_vc[port][vc] + depth + 1, depth));
    repeat (depth)
      void'(expected_queue[port][vc].pop_front());
    if (!whole)
      fail($sformatf("port %0d VC %0d cell %0d carries header %08h HEC %02h, expected %08h HEC %02h", port, vc,
                     cells_of_vc[port][vc] + depth + 1, octets[431:400], octets[399:392],
                     expected_cells[expected_queue[port][vc][0]][431:400],
                     expected_cells[expected_queue[port][vc][0]][399:392]));
    void'(expected_queue[port][vc].pop_front());
    outstanding -= depth + 1;
    received++;
    received_on_port[port]++;
    if (received_on_port[port] == 1)
      first_cell_time[port] = start;
    last_cell_time[port] = start;

    // conformance against the VC's own T and L, counted in line slots
    if (gcra_grace[port][vc] > 0) begin
      gcra_grace[port][vc]--;
      theoretical_time[port][vc] = -(64'sd1 << 40);
    end else if (gcra_increment[port][vc] == 16'd0) begin
      fail($sformatf("port %0d VC %0d sent a cell with T = 0", port, vc));
    end
    earliest = theoretical_time[port][vc] - longint'(gcra_limit[port][vc]);
    if (longint'(slot) < earliest)
      fail($sformatf("port %0d VC %0d cell in slot %0d, GCRA allows slot %0d (T %0d, L %0d)",
                     port, vc, slot, earliest, gcra_increment[port][vc], gcra_limit[port][vc]));
    if (theoretical_time[port][vc] < longint'(slot))
      theoretical_time[port][vc] = longint'(slot);
    theoretical_time[port][vc] += longint'(gcra_increment[port][vc]);
    if (departure_tat[port][vc] < longint'(slot))
      departure_tat[port][vc] = longint'(slot);
    departure_tat[port][vc] += longint'(gcra_increment[port][vc]);

    if (spaced_cells[port][vc] != 0 && slot - last_slot[port][vc] > widest_spacing[port][vc])
      widest_spacing[port][vc] = slot - last_slot[port][vc];
    last_slot[port][vc] = slot;
    spaced_cells[port][vc]++;
    cells_of_vc[port][vc]++;
  endfunction

  // host program
  logic [31:0] counter_base [COUNTERS];

  task automatic run_host();
    int line = 0;
    while (line < host_count) begin
      logic [3:0] op = host_ops[line][63:60];
      logic [15:0] address = host_ops[line][47:32];
      logic [31:0] data = host_ops[line][31:0];

      case (op)
        OP_END:
          break;
        OP_WRITE: begin
          note_host_write(address, data);
          ahb_write(address, data);
        end
        OP_READ:
          read_check(address, data, '1);
        OP_READ_MASKED: begin
          line++;
          read_check(address, data, host_ops[line][31:0]);
        end
        OP_WAIT:
          repeat (data)
            @(negedge core_clk);
        OP_SEND:
          packet_allowance = int'(data);
        OP_DRAIN:
          drain(int'(data));
        OP_HOLD_LINE:
          hold_line(int'(address[14:12]), data);
        OP_FREE_LINE:
          free_line(int'(address[14:12]), data);
        OP_READ_AT_MOST: begin
          logic [31:0] value;
          ahb_read(address, value);
          if (value > data)
            fail($sformatf("read %04h = %0d, expected at most %0d", address, value, data));
        end
        OP_CHECK_SPACING:
          for (int port = 0; port < PORTS; port++)
            check_spacing(port);
        OP_READ_NEXT:
          read_check(address, data, '1, 1);
        OP_HOLD_AT_WORD:
          hold_at_word(int'(address[14:12]), int'(data));
        OP_FREE_HELD:
          free_held(int'(address[14:12]));
        default:
          fail($sformatf("host.hex line %0d holds unknown operation %0d", line, op));
      endcase
      line++;
    end
  endtask

  task automatic drain(int target);
    while (!stream_done() || (target == 0 ? outstanding != 0 : received < target))
      @(negedge core_clk);
  endtask

  task automatic read_counters(output logic [31:0] values [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      ahb_read(ADDR_COUNTERS + 16'(4 * i), values[i]);
  endtask

  task automatic finish_case();
    logic [31:0] counters [COUNTERS];

    drain(0);
    repeat (200)
      @(negedge core_clk);
    if (outstanding != 0)
      fail($sformatf("%0d expected cells never left", outstanding));

    read_counters(counters);
    for (int i = 0; i < COUNTERS; i++)
      if (counters[i] !== expected_counters[i] + counter_base[i])
        fail($sformatf("counter at %04h reads %0d, expected %0d", ADDR_COUNTERS + 16'(4 * i), counters[i],
                       expected_counters[i] + counter_base[i]));
    check_port_registers();
  endtask

  // slot count against the lane
  function automatic logic [15:0] port_address(int port, logic [11:0] offset);
    return PORT_WINDOW + 16'(port * 16'h1000) + 16'(offset);
  endfunction

  // the partition counts from its own reset and the monitor from its first aligned cell, so only their
  // difference is fixed, and the partition moves to the next slot a little before word 0 reaches the pins
  task automatic read_slot_count(input int port, output logic [15:0] slot);
    int lane_first = lane_slots[port];
    logic [31:0] data;
    int low;
    int high;

    ahb_read(port_address(port, OFFSET_SLOT_COUNT), data);
    slot = data[15:0];
    high = int'(signed'(16'(slot - 16'(lane_first))));
    low = int'(signed'(16'(slot - 16'(lane_slots[port])))) - 1;
    if (low > offset_low[port])
      offset_low[port] = low;
    if (high < offset_high[port])
      offset_high[port] = high;
    if (offset_low[port] > offset_high[port])
      fail($sformatf("SLOT_COUNT of port %0d reads %0d with the lane at slot %0d to %0d, out of step with before",
                     port, slot, lane_first, lane_slots[port]));
  endtask

  // an idle VC holds the TAT of its last departure until the slot count passes it, then follows the count
  task automatic check_vc_state(int port, int vc);
    logic [31:0] data;
    int lane_first;

    lane_first = lane_slots[port];
    ahb_read(port_address(port, 12'(vc * 16 + 8)), data);
    if (data[25:16] !== 10'd0)
      fail($sformatf("port %0d VC %0d backlog reads %0d with its queue empty", port, vc, data[25:16]));
    if (data[31:26] !== 6'd0)
      fail($sformatf("port %0d VC %0d VC_STATE reads %08h, reserved bits set", port, vc, data));
    check_tat_follows(port, vc, lane_first, data[15:0]);
  endtask

  // the TAT of a VC that cannot be granted (backlog 0 or T = 0) and has no cell in flight, read while the lane
  // went from slot lane_first to its present slot
  task automatic check_tat_follows(int port, int vc, int lane_first, logic [15:0] tat);
    longint lowest;
    longint highest;
    longint lowest_read;
    longint highest_read;
    logic [31:0] data;

    // the monitor numbers a cell by the slots it saw before it, one below the partition's number
    highest_read = longint'(lane_first) + longint'(signed'(16'(tat - 16'(lane_first + offset_low[port]))));
    lowest_read = highest_read - longint'(offset_high[port] - offset_low[port]);
    lowest = longint'(lane_first) - 2;
    highest = longint'(lane_slots[port]) + 1;
    if (departure_tat[port][vc] + 1 > highest) begin
      lowest = departure_tat[port][vc] + 1;
      highest = lowest;
    end
    if (highest_read < lowest || lowest_read > highest)
      fail($sformatf("port %0d VC %0d TAT reads %0d, expected lane slot %0d to %0d plus %0d", port, vc, tat,
                     lowest, highest, offset_low[port]));
  endtask

  task automatic check_port_registers();
    int port = busiest_port();
    logic [31:0] data;
    logic [15:0] slot;
    int earlier;

    for (int n = 0; n < PORTS; n++) begin
      ahb_read(port_address(n, 12'h808), data);
      if (data !== 32'(lane_user_cells[n]))
        fail($sformatf("CELLS_SENT of port %0d reads %0d, the lane showed %0d", n, data, lane_user_cells[n]));
      read_check(port_address(n, 12'h800), 32'h1, '1);
      read_slot_count(n, slot);
    end

    earlier = lane_idle_cells[port];
    ahb_read(port_address(port, 12'h80C), data);
    if (int'(data) < earlier - 1 || int'(data) > lane_idle_cells[port] + 3)
      fail($sformatf("IDLE_SENT of port %0d reads %0d, the lane showed %0d to %0d", port, data, earlier,
                     lane_idle_cells[port]));

    for (int n = 0; n < PORTS; n++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        if (!gcra_written[n][vc])
          continue;
        read_check(port_address(n, 12'(vc * 16 + 12)), 32'(cells_of_vc[n][vc]), '1);
        check_vc_state(n, vc);
      end
    end
  endtask

  // VC_STATE while a port's pclk is stopped, against a reference read earlier
  logic [31:0] held_state [PORTS][VCS];

  task automatic hold_line(int port, logic [31:0] vcs);
    pclk_run[port] = 0;
    repeat (20)
      @(negedge core_clk);
    for (int vc = 0; vc < VCS; vc++)
      if (vcs[vc])
        ahb_read(port_address(port, 12'(vc * 16 + 8)), held_state[port][vc]);
  endtask

  // a VC granted while its pclk is stopped keeps its cell in flight, so its TAT must not move even at backlog 0,
  // and the frozen slot takes one grant at most; a VC still at T = 0 has no cell in flight and follows the count
  task automatic free_line(int port, logic [31:0] vcs);
    logic [31:0] data;
    logic [15:0] slot;
    int lane_first;
    int grants = 0;
    bit shaped = 0;
    bit paused = 0;

    // the TAT check needs the partition's slot count against the lane's
    for (int vc = 0; vc < VCS; vc++)
      if (vcs[vc] && gcra_increment[port][vc] == 16'd0)
        paused = 1;
    if (paused)
      read_slot_count(port, slot);
    for (int vc = 0; vc < VCS; vc++) begin
      if (!vcs[vc])
        continue;
      lane_first = lane_slots[port];
      ahb_read(port_address(port, 12'(vc * 16 + 8)), data);
      if (gcra_increment[port][vc] == 16'd0)
        check_tat_follows(port, vc, lane_first, data[15:0]);
      else if (data[15:0] !== held_state[port][vc][15:0])
        fail($sformatf("port %0d VC %0d TAT moved from %0d to %0d with pclk stopped and backlog %0d to %0d", port,
                       vc, held_state[port][vc][15:0], data[15:0], held_state[port][vc][25:16], data[25:16]));
      if (data[25:16] != held_state[port][vc][25:16])
        grants++;
      if (data[25:16] + 10'd1 < held_state[port][vc][25:16] || data[25:16] > held_state[port][vc][25:16])
        fail($sformatf("port %0d VC %0d backlog went from %0d to %0d with pclk stopped", port, vc,
                       held_state[port][vc][25:16], data[25:16]));
      if (gcra_increment[port][vc] != 16'd0 && held_state[port][vc][25:16] != 10'd0)
        shaped = 1;
    end
    if (grants > 1)
      fail($sformatf("port %0d made %0d grants in one slot", port, grants));
    if (shaped && grants == 0)
      fail($sformatf("port %0d made no grant with pclk stopped and an eligible VC", port));
    pclk_run[port] = 1;
  endtask

  // lane stopped inside a user cell
  // a VC with cells and T set holds the TAT of its last departure, and the cell on the lane has departed. the
  // monitor numbers that cell lane_slots - 1, and the partition one more plus the offset between the counts
  localparam logic [31:0] IDLE_HEADER = 32'h0000_0001;

  int held_stops = 0;

  function automatic int vc_on_lane(int port);
    for (int vc = 0; vc < VCS; vc++)
      if (expected_queue[port][vc].size() != 0 &&
          expected_cells[expected_queue[port][vc][0]][431:400] == lane_header[port])
        return vc;
    return -1;
  endfunction

  task automatic hold_at_word(int port, int word);
    logic [15:0] slot;
    logic [15:0] tat;
    logic [15:0] expected;
    longint departed;
    int offset;
    int on_lane;
    int backlogged = 0;

    wait (lane_word[port] == word && lane_header[port] !== IDLE_HEADER);
    pclk_run[port] = 0;
    repeat (20)
      @(negedge core_clk);
    read_slot_count(port, slot);
    offset = int'(signed'(16'(slot - 16'(lane_slots[port]))));
    on_lane = vc_on_lane(port);
    if (on_lane < 0)
      fail($sformatf("port %0d stopped in a cell with header %08h, which heads no VC queue", port,
                     lane_header[port]));

    for (int vc = 0; vc < VCS; vc++) begin
      if (!gcra_written[port][vc])
        continue;
      ahb_read(port_address(port, 12'(vc * 16 + 8)), held_state[port][vc]);
      tat = held_state[port][vc][15:0];
      if (held_state[port][vc][25:16] == 10'd0 || gcra_increment[port][vc] == 16'd0)
        continue;
      backlogged++;
      departed = departure_tat[port][vc];
      if (vc == on_lane) begin
        if (departed < longint'(lane_slots[port] - 1))
          departed = longint'(lane_slots[port] - 1);
        departed += longint'(gcra_increment[port][vc]);
      end
      if (departed == NO_TAT) begin
        if (signed'(16'(tat - slot)) > 0)
          fail($sformatf("port %0d VC %0d TAT reads %0d before its first departure, ahead of slot %0d", port, vc,
                         tat, slot));
        continue;
      end
      expected = 16'(departed + 1 + longint'(offset));
      if (tat !== expected)
        fail($sformatf("port %0d VC %0d TAT reads %0d with backlog %0d at slot %0d, its departures give %0d", port,
                       vc, tat, held_state[port][vc][25:16], slot, expected));
    end
    if (backlogged == 0)
      fail($sformatf("port %0d stopped with no VC holding cells at T set, so no TAT was checked", port));
    $display("stop %0d: port %0d at word %0d of a cell of VC %0d, slot %0d, %0d VCs with cells", held_stops, port,
             lane_word[port], on_lane, slot, backlogged);
    held_stops++;
  endtask

  // T written while the lane is stopped must leave the TAT of every VC with cells where it was, and one cell at
  // most is granted into the entry that the cell on the lane may have freed
  task automatic free_held(int port);
    logic [31:0] data;
    int grants = 0;

    for (int vc = 0; vc < VCS; vc++) begin
      if (!gcra_written[port][vc] || held_state[port][vc][25:16] == 10'd0)
        continue;
      ahb_read(port_address(port, 12'(vc * 16 + 8)), data);
      if (data[15:0] !== held_state[port][vc][15:0])
        fail($sformatf("port %0d VC %0d TAT moved from %0d to %0d with pclk stopped, backlog %0d to %0d", port, vc,
                       held_state[port][vc][15:0], data[15:0], held_state[port][vc][25:16], data[25:16]));
      if (data[25:16] != held_state[port][vc][25:16])
        grants++;
      if (data[25:16] + 10'd1 < held_state[port][vc][25:16] || data[25:16] > held_state[port][vc][25:16])
        fail($sformatf("port %0d VC %0d backlog went from %0d to %0d with pclk stopped", port, vc,
                       held_state[port][vc][25:16], data[25:16]));
    end
    if (grants > 1)
      fail($sformatf("port %0d made %0d grants with pclk stopped in a cell", port, grants));
    pclk_run[port] = 1;
  endtask

  task automatic run_case();
    clear_scoreboard();
    start_stream();
    run_host();
    finish_case();
  endtask

  // both resets fall just after time 0 so that flops with an asynchronous reset see an edge
  task automatic power_up();
    #0.05;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #(RST_N_LENGTH);
    reset_has_acted = 1;
    rst_n = 1'b1;
    #(HRESETN_LENGTH - RST_N_LENGTH);
    ahb_hresetn = 1'b1;
    for (int i = 0; i < COUNTERS; i++)
      counter_base[i] = 0;

    // the first cycles after a reset are left to the resets run
    repeat (4)
      @(negedge hclk);
  endtask

  // figures
  function automatic int busiest_port();
    int count [PORTS];
    int best = 0;
    for (int port = 0; port < PORTS; port++)
      count[port] = 0;
    for (int i = 0; i < expected_count; i++)
      count[int'(expected_cells[i][439:437])]++;
    for (int port = 1; port < PORTS; port++)
      if (count[port] > count[best])
        best = port;
    return best;
  endfunction

  task automatic report_workload();
    real per_cell;
    if (cells_accepted == 0) begin
      fail("no cells accepted at the stream");
      return;
    end
    per_cell = real'(last_taken_cycle - first_taken_cycle + 1) / real'(cells_accepted);
    $display("%0d cells accepted in %0d core cycles, %0d of them with a beat held off", cells_accepted,
             last_taken_cycle - first_taken_cycle + 1, stalled_cycles);
    $display("FIGURE core_cycles_per_cell %0.2f", per_cell);
  endtask

  task automatic report_linerate();
    int port = busiest_port();
    real per_cell;
    if (received_on_port[port] < 2) begin
      fail("too few cells on the line to measure");
      return;
    end
    per_cell = (last_cell_time[port] - first_cell_time[port]) / PCLK_PERIOD[port] / real'(received_on_port[port] - 1);
    $display("port %0d sent %0d cells", port, received_on_port[port]);
    $display("FIGURE line_cycles_per_cell %0.2f", per_cell);
    check_spacing(port);
  endtask

  // a run of cells since T was set must leave one cell every T slots, so callers check only after such a run
  // on one VC of a port at a time
  function automatic void check_spacing(int port);
    for (int vc = 0; vc < VCS; vc++)
      if (spaced_cells[port][vc] > 2 && widest_spacing[port][vc] > int'(gcra_increment[port][vc]))
        fail($sformatf("port %0d VC %0d left a gap of %0d slots with T = %0d", port, vc,
                       widest_spacing[port][vc], gcra_increment[port][vc]));
  endfunction

  task automatic report_dequeue();
    int port = busiest_port();
    logic [31:0] data;
    ahb_read(PORT_WINDOW + 16'(port * 16'h1000) + 16'(OFFSET_DEQ_MAX), data);
    $display("port %0d DEQ_MAX %0d", port, data[7:0]);
    if (data[7:0] == 8'd0)
      fail("DEQ_MAX recorded no dequeue");
    $display("FIGURE dequeue_cycles %0d", data[7:0]);
  endtask

  function automatic void report_lanes();
    $display("%0d of %0d packets taken, %0d cells received", beat_index < beat_count ? packet_of[beat_index] : packet_count,
             packet_count, received);
    for (int port = 0; port < PORTS; port++)
      $display("lane %0d: %0d slots, %0d user cells, %0d idle cells", port, lane_slots[port], lane_user_cells[port],
               lane_idle_cells[port]);
  endfunction

  // watchdog
  realtime time_limit = 0.0;

  function automatic realtime case_time_limit();
    realtime limit = 30_000.0 + 50.0 * real'(expected_count) + 60.0 * real'(host_count);
    for (int i = 0; i < host_count; i++) begin
      if (host_ops[i][63:60] == OP_WAIT)
        limit += real'(host_ops[i][31:0]) * core_period;

      // each VC the host shapes is read back at the end
      if (host_ops[i][63:60] == OP_WRITE && host_ops[i][47] && host_ops[i][35:32] == 4'h4)
        limit += 100.0;
    end
    return test_name == "resets" || test_name == "ahb" ? 2.0 * limit : limit;
  endfunction

  initial begin
    wait (host_count != 0);
    time_limit = case_time_limit();
    void'($value$plusargs("limit_ns=%f", time_limit));
    #(time_limit);
    fail($sformatf("watchdog: run still going after %0.0f ns, %0d cells missing", time_limit, outstanding));
    report_lanes();
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test given");
      finish_run();
    end
    if (test_name != "outrate")
      load_case();

    case (test_name)
      "resets":
        run_resets();
      "ahb":
        run_ahb();
      "outrate":
        run_outrate();
      default: begin
        power_up();
        judge = '1;
        wait_init();
        run_case();
      end
    endcase

    case (test_name)
      "workload":
        report_workload();
      "linerate":
        report_linerate();
      "dequeue":
        report_dequeue();
      default:
        ;
    endcase
    finish_run();
  end

  localparam logic [15:0] UNMAPPED [8] = '{16'h0014, 16'h001C, 16'h0058, 16'h0FFC, 16'h1800, 16'h2C00, 16'h3800,
                                           16'h7FFC};

  task automatic run_ahb();
    power_up();
    judge = '1;
    ahb_expect_error(0, ADDR_ID, 3'd2, "init");
    wait_init();

    ahb_expect_error(0, ADDR_ID, 3'd0, "byte");
    ahb_expect_error(1, ADDR_SWEEP_LIMIT, 3'd1, "halfword");
    ahb_expect_error(0, ADDR_FREE_CELLS, 3'd3, "doubleword");
    foreach (UNMAPPED[i])
      ahb_expect_error(i[0], UNMAPPED[i], 3'd2, "unmapped");
    read_check(ADDR_SWEEP_LIMIT, 32'h0, 32'h0000_FFFF);
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_FREE_CELLS, 32'h0);
    read_check(ADDR_ID, ID_VALUE, '1);
    read_check(ADDR_FREE_CELLS, 32'd512, 32'h0000_03FF);

    run_case();

    // port windows after the traffic
    for (int n = 0; n < PORTS; n++) begin
      logic [15:0] window = PORT_WINDOW + 16'(n * 16'h1000);
      read_check(window + 16'h0800, 32'h1, '1);
      ahb_write(window + 16'h0804, 32'hFF);
      read_check(window + 16'h0804, 32'h0, 32'h0000_00FF);
      ahb_write(window + 16'h0814, 32'hFFFF_FFFF);
      read_check(window + 16'h0814, 32'h0, '1);
    end

    run_contention();
  endtask

  task automatic run_resets();
    int late = 0;
    int paused = 5;
    logic [31:0] data;

    hold_late_pclk();
    power_up();
    judge = '1;
    wait_init();
    start_late_pclk();

    // first pass, cut short by rst_n
    clear_scoreboard();
    start_stream();
    fork
      run_host();
    join_none
    wait (beat_index >= beat_count / 2 && received >= expected_count / 4);
    $display("rst_n falls with %0d of %0d beats taken and %0d cells out", beat_index, beat_count, received);
    pclk_run[late] = 0;
    repeat (37)
      @(negedge core_clk);
    #0.3;
    rst_n = 1'b0;
    judge = '0;
    disable fork;
    stream_on = 0;
    pkt_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_busy = 0;
    #(RST_N_LENGTH);
    first_cycle_after_rst_n();

    wait_init();
    ahb_read(ADDR_STATUS, data);
    if (data[8 + late])
      fail($sformatf("STATUS shows port %0d running while its pclk is stopped", late));
    read_check(port_address(late, 12'h800), 32'h0, '1);
    for (int vc = 0; vc < VCS; vc++)
      read_check(port_address(late, 12'(vc * 16 + 8)), 32'h0, '1);
    line_reset_reads(late);
    read_counters(counter_base);
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] expected = i == 0 || i == 13 ? 32'd1 : 32'd0;
      if (i != 3 && counter_base[i] !== expected)
        fail($sformatf("counter at %04h reads %0d after rst_n and one packet of a disabled PW",
                       ADDR_COUNTERS + 16'(4 * i), counter_base[i]));
    end

    // second pass, whole
    clear_scoreboard();
    start_stream();
    fork
      run_host();
      disturb(late, paused);
    join
    finish_case();
    ahb_read(ADDR_STATUS, data);
    if (data[15:8] !== 8'hFF)
      fail($sformatf("STATUS running bits %02h at the end", data[15:8]));

    run_reset_edges();
  endtask

  // the beat and the access are both presented before the first rising edge after the release
  task automatic first_cycle_after_rst_n();
    logic [31:0] data;
    bit error;

    @(negedge hclk);
    rst_n = 1'b1;
    judge = '1;
    pkt_valid = 1'b1;
    pkt_sop = 1'b1;
    pkt_eop = 1'b1;
    pkt_bcnt = 4'd8;
    pkt_pw = 6'd0;
    pkt_data = 64'h0000_0001_C0DE_0001;
    fork
      begin
        do
          @(negedge core_clk);
        while (pkt_ready !== 1'b1);
        @(negedge core_clk);
        pkt_valid = 1'b0;
      end
      begin
        ahb_lock();
        ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, data, error, 1);
        ahb_unlock();
        if (!error)
          fail("access in the first hclk cycle after rst_n answered OKAY during init");
      end
    join
  endtask

  task automatic disturb(int late, int paused);
    logic [31:0] data;

    repeat (1200)
      @(negedge core_clk);
    ahb_read(ADDR_STATUS, data);
    if (data[8 + late])
      fail($sformatf("STATUS shows port %0d running before its pclk starts", late));
    pclk_run[late] = 1;

    wait (beat_index >= beat_count / 3);
    $display("ahb_hresetn falls with %0d of %0d beats taken and %0d cells out", beat_index, beat_count, received);
    hclk_resets();

    wait (received >= expected_count / 2);
    pclk_run[paused] = 0;
    #(1000.0);
    pclk_run[paused] = 1;

    wait (received >= expected_count * 3 / 4);
    $display("rst_n pulses under scan_mode with %0d of %0d beats taken and %0d cells out", beat_index, beat_count,
             received);
    scan_pulse();
  endtask

  // under scan_mode a pulse on rst_n must leave every domain running
  // scan_mode stays high until every synchroniser has seen two edges after the release, because the pulse cleared
  // their flops and they would assert the reset as scan_mode falls
  task automatic scan_pulse();
    logic [31:0] data;
    bit error;

    scan_mode = 1'b1;
    @(negedge hclk);
    rst_n = 1'b0;
    fork
      #(RST_N_LENGTH);
      begin
        ahb_lock();
        ahb_transfer(0, ADDR_STATUS, 32'h0, 3'd2, data, error);
        ahb_unlock();
        if (error || data[15:0] !== 16'hFF01)
          fail($sformatf("STATUS during rst_n under scan_mode gave %08h, %s", data, error ? "ERROR" : "OKAY"));
      end
    join
    rst_n = 1'b1;
    #(4.0 * HCLK_PERIOD);
    scan_mode = 1'b0;
    read_check(ADDR_ID, ID_VALUE, '1);
  endtask

  // ahb_hresetn falls in each hclk cycle of a port register read, whose request crosses to core_clk and back
  task automatic hclk_resets();
    logic [31:0] data;
    bit error;

    ahb_lock();
    for (int cycle = 0; cycle < 10; cycle++) begin
      fork
        ahb_transfer(0, PORT_WINDOW + 16'h0800, 32'h0, 3'd2, data, error);
        begin
          @(negedge hclk);
          repeat (cycle)
            @(negedge hclk);
          ahb_hresetn = 1'b0;
          #(HRESETN_LENGTH - 1.0);
          @(negedge hclk);
          ahb_hresetn = 1'b1;
        end
      join
      ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, data, error, 1);
      if (error || data !== ID_VALUE)
        fail($sformatf("ID access in the first cycle after ahb_hresetn gave %08h, %s", data,
                       error ? "ERROR" : "OKAY"));
    end
    ahb_unlock();
  endtask

  // bench traffic
  // port n sends on PW 48 + n, and its VCs are keyed from entry 0 of its block in VC order with
  // VPI = n and VCI = 0x100 + VC, so the block stays sorted as written
  localparam logic [15:0] ADDR_RESYNC_LATE = 16'h000C;
  localparam logic [15:0] ADDR_PKT_IN = 16'h0020;
  localparam logic [15:0] ADDR_CELL_IN = 16'h0028;
  localparam logic [15:0] ADDR_QLIMIT = 16'h0038;
  localparam logic [15:0] ADDR_LOST = 16'h0044;
  localparam logic [15:0] ADDR_CELL_ENQ = 16'h0048;
  localparam logic [15:0] ADDR_CELL_DEQ = 16'h004C;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0050;
  localparam int MADE_VCI = 16'h0100;
  localparam int STRAY_PW = 63;

  logic [29:0] made_vc_out [PORTS][VCS];
  int made_cells_sent = 0;
  int made_packets_sent = 0;

  function automatic int made_pw(int port);
    return 48 + port;
  endfunction

  function automatic logic [15:0] pw_word(int pw, int word);
    return 16'h1000 + 16'(32 * pw + 4 * word);
  endfunction

  function automatic logic [15:0] queue_word(int port, int vc, int word);
    return 16'h3000 + 16'(8 * (port << 5 | vc) + 4 * word);
  endfunction

  function automatic logic [7:0] made_hec(logic [31:0] header);
    logic [7:0] crc = 8'h00;
    for (int i = 31; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ (crc[7] ^ header[i] ? 8'h07 : 8'h00);
    return crc ^ 8'h55;
  endfunction

  function automatic logic [415:0] made_cell(int port, int vc, logic [31:0] tag, int index);
    logic [415:0] atm_cell;
    atm_cell[415:384] = {12'(port), 16'(MADE_VCI + vc), 3'b010, 1'(index)};
    for (int i = 0; i < 12; i++)
      atm_cell[383 - 32 * i -: 32] = tag ^ (32'h9E37_79B9 * 32'(index * 12 + i + 1));
    return atm_cell;
  endfunction

  function automatic void expect_made_cell(int port, int vc, logic [415:0] atm_cell);
    logic [29:0] out = made_vc_out[port][vc];
    logic [31:0] header = {out[27:16], out[15:0], atm_cell[387:384]};
    if (out[29:28] == 2'd1)
      header[0] = 1'b1;
    if (out[29:28] == 2'd2)
      header[0] = 1'b0;
    expected_cells[expected_count] = {3'(port), 5'(vc), header, made_hec(header), 8'h00, atm_cell[383:0]};
    expected_queue[port][vc].push_back(expected_count);
    expected_count++;
    outstanding++;
  endfunction

  function automatic void make_packet(int pw, logic [15:0] number, logic [415:0] atm_cells [$], int gap = 0);
    logic [7:0] bytes [$];
    bytes = '{8'h00, 8'h00, number[15:8], number[7:0]};
    foreach (atm_cells[i])
      for (int k = 0; k < 52; k++)
        bytes.push_back(atm_cells[i][415 - 8 * k -: 8]);
    for (int offset = 0; offset < bytes.size(); offset += 8) begin
      logic [63:0] word = '0;
      int count = bytes.size() - offset < 8 ? bytes.size() - offset : 8;
      for (int k = 0; k < count; k++)
        word[63 - 8 * k -: 8] = bytes[offset + k];
      beats[beat_count] = {offset == 0 ? 4'(gap) : 4'd0, offset == 0, offset + 8 >= bytes.size(), 4'(count), 6'(pw),
                           word};
      packet_of[beat_count] = packet_count;
      beat_count++;
    end
    packet_count++;
    made_packets_sent++;
    made_cells_sent += atm_cells.size();
  endfunction

  task automatic made_traffic_start(bit stream = 1);
    beat_count = 0;
    packet_count = 0;
    expected_count = 0;
    made_cells_sent = 0;
    made_packets_sent = 0;
    clear_scoreboard();
    for (int port = 0; port < PORTS; port++)
      for (int vc = 0; vc < VCS; vc++)
        made_vc_out[port][vc] = '0;
    if (stream)
      start_stream();
  endtask

  task automatic made_write(logic [15:0] address, logic [31:0] data);
    note_host_write(address, data);
    if (address[15] && address[11:9] == 3'd0 && address[3:0] == 4'h0)
      made_vc_out[address[14:12]][address[8:4]] = data[29:0];
    ahb_write(address, data);
  endtask

  task automatic open_made_port(int port, int vcs = 1, logic [15:0] increment = 16'd1);
    logic [47:0] writes [$];
    writes.push_back({pw_word(made_pw(port), 0), 32'(port << 1 | 1)});
    for (int vc = 0; vc < vcs; vc++) begin
      int entry = 32 * port + vc;
      writes.push_back({16'h2000 + 16'(8 * entry), 4'd0, 12'(port), 16'(MADE_VCI + vc)});
      writes.push_back({16'h2004 + 16'(8 * entry), 32'(made_pw(port))});
      if (vc != 0)
        writes.push_back({16'h2800 + 16'(4 * entry), 32'(vc)});
      writes.push_back({queue_word(port, vc, 0), 32'd512 << 16});
      writes.push_back({port_address(port, 12'(vc * 16 + 4)), 32'(increment)});
    end
    foreach (writes[i])
      made_write(writes[i][47:32], writes[i][31:0]);
  endtask

  task automatic make_cells(int port, int vc, logic [31:0] tag, int count, output logic [415:0] atm_cells [$],
                            input int expected_port = port, input int expected_vc = vc);
    atm_cells.delete();
    for (int i = 0; i < count; i++) begin
      atm_cells.push_back(made_cell(port, vc, tag, i));
      expect_made_cell(expected_port, expected_vc, atm_cells[i]);
    end
  endtask

  task automatic send_packet(int port, logic [15:0] number, logic [415:0] atm_cells [$], int gap = 0);
    make_packet(made_pw(port), number, atm_cells, gap);
    packet_allowance = packet_count;
  endtask

  task automatic send_made_cells(int port, int vc, logic [31:0] tag, int count, logic [15:0] number = 16'd0,
                                 int gap = 0);
    logic [415:0] atm_cells [$];
    make_cells(port, vc, tag, count, atm_cells);
    send_packet(port, number, atm_cells, gap);
  endtask

  task automatic made_drain();
    while (!stream_done() || outstanding != 0)
      @(negedge core_clk);
  endtask

  // every cell out but one port's
  task automatic made_drain_except(int port);
    int waiting;
    do begin
      waiting = 0;
      for (int vc = 0; vc < VCS; vc++)
        waiting += expected_queue[port][vc].size();
      @(negedge core_clk);
    end while (!stream_done() || outstanding != waiting);
    repeat (200)
      @(negedge core_clk);
  endtask

  // lanes around a reset of the pclk side
  // the pclk side leaves reset on the second rising pclk edge after rst_n rises, and its first cell must be a
  // whole idle cell that starts on a rising edge soon after
  localparam int WAKE_EDGES = 8;
  localparam logic [15:0] IDLE_WORDS [3] = '{16'h0000, 16'h0001, 16'h5200};

  typedef enum {WAKE_OFF, WAKE_RESET, WAKE_RELEASE, WAKE_AWAKE, WAKE_CELL} wake_t;

  bit lane_watch = 0;
  int lanes_woken [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : gen_wake
    wake_t state = WAKE_OFF;
    int rises = 0;
    int edges = 0;
    int word = 0;
    realtime fall = 0.0;

    always @(negedge rst_n)
      if (lane_watch && !scan_mode) begin
        state = WAKE_RESET;
        rises = 0;
        fall = $realtime;
      end

    always @(pclk[n]) begin
      logic [15:0] expected;

      if (!lane_watch || scan_mode) begin
        state = WAKE_OFF;
      end else if (state == WAKE_RESET && !rst_n) begin
        // an edge at the very time of the fall still clocks the lane out of reset
        if (pclk[n] && $realtime != fall)
          rises++;
        if ((rises > 2 || (rises == 2 && !pclk[n])) && txc[n] !== 1'b0)
          fail($sformatf("lane %0d: txc is %b during rst_n", n, txc[n]));
      end else if (state == WAKE_RESET || state == WAKE_RELEASE) begin
        if (state == WAKE_RESET) begin
          state = WAKE_RELEASE;
          rises = 0;
        end
        if (pclk[n])
          rises++;
        if (rises == 2) begin
          state = WAKE_AWAKE;
          edges = 0;
        end
      end else if (state == WAKE_AWAKE) begin
        edges++;
        if (txsoc[n] === 1'b1) begin
          state = WAKE_CELL;
          word = 0;
          if (pclk[n] !== 1'b0)
            fail($sformatf("lane %0d: the first cell after the reset starts after a falling pclk edge", n));
        end else if (edges > WAKE_EDGES) begin
          fail($sformatf("lane %0d: no cell starts within %0d pclk edges of the end of the reset", n, WAKE_EDGES));
          state = WAKE_OFF;
        end
      end

      if (state == WAKE_CELL) begin
        expected = word < 3 ? IDLE_WORDS[word] : 16'h6A6A;
        if (txd[n] !== expected || txsoc[n] !== (word == 0) || txpar[n] !== ~^txd[n] || txc[n] !== !pclk[n])
          fail($sformatf("lane %0d: word %0d after the reset is %h soc %b par %b txc %b, expected idle %h", n, word,
                         txd[n], txsoc[n], txpar[n], txc[n], expected));
        word++;
        if (word == 27) begin
          lanes_woken[n]++;
          state = WAKE_OFF;
        end
      end
    end
  end

  // transfer held in reset
  always @(posedge hclk) begin
    if (((!rst_n && !scan_mode) || !ahb_hresetn) && ahb_hsel && ahb_htrans[1] && ahb_hready)
      reset_transfer = 1;
    else if (ahb_hreadyout === 1'b1)
      reset_transfer = 0;
  end

  // minimum length resets
  task automatic rst_n_pulse();
    rst_n = 1'b0;
    judge = '0;
    stream_on = 0;
    pkt_valid = 1'b0;
    #(RST_N_LENGTH);
    rst_n = 1'b1;
    judge = '1;
    made_traffic_start();
  endtask

  // reads of {address, expected, mask}
  logic [79:0] reset_reads [$];

  function automatic void expect_reset(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    reset_reads.push_back({address, expected, mask});
  endfunction

  task automatic check_reset_reads();
    foreach (reset_reads[i])
      read_check(reset_reads[i][79:64], reset_reads[i][63:32], reset_reads[i][31:0]);
    reset_reads.delete();
  endtask

  // state after rst_n and one packet of a disabled PW
  function automatic void expect_reset_globals(int stopped = -1);
    logic [7:0] running = stopped < 0 ? 8'hFF : ~(8'd1 << stopped);
    expect_reset(ADDR_FREE_CELLS, 32'd512);
    expect_reset(ADDR_STATUS, {16'd0, running, 8'h01});
    expect_reset(ADDR_SWEEP_LIMIT, 32'd0);
    expect_reset(ADDR_RESYNC_LATE, 32'd0);
    for (int i = 0; i < COUNTERS; i++)
      expect_reset(ADDR_COUNTERS + 16'(4 * i), 32'(i == 0 || i == 13));
  endfunction

  function automatic void expect_reset_port(int port, bit whole, bit running = 1);
    for (int word = 0; word < (whole ? 8 : 2); word++)
      expect_reset(pw_word(made_pw(port), word), word == 0 ? 32'h0000_0010 : 32'd0);
    for (int vc = 0; vc < 2; vc++) begin
      int entry = 32 * port + vc;
      expect_reset(16'h2004 + 16'(8 * entry), 32'd0);
      expect_reset(queue_word(port, vc, 0), 32'd0);
      expect_reset(port_address(port, 12'(vc * 16 + 4)), 32'd0);
      expect_reset(port_address(port, 12'(vc * 16 + 8)), 32'd0, 32'hFFFF_0000);
      if (whole) begin
        expect_reset(16'h2000 + 16'(8 * entry), 32'd0);
        expect_reset(16'h2800 + 16'(4 * entry), 32'd0);
        expect_reset(queue_word(port, vc, 1), 32'd0);
        expect_reset(port_address(port, 12'(vc * 16)), 32'd0);
        expect_reset(port_address(port, 12'(vc * 16 + 12)), 32'd0);
      end
    end
    expect_reset(port_address(port, 12'h800), 32'(running));
    expect_reset(port_address(port, 12'h808), 32'd0);
    if (whole)
      expect_reset(port_address(port, 12'h804), 32'd0);
  endfunction

  // rst_n in each core cycle of a line slot
  // the port sends back to back, so each step cuts the FIFO's write, take and free pointers and the start
  // slot at another point of their crossings, and a port register write started with the slot
  localparam int SLOT_STEPS = 49;

  task automatic fifo_reset_sweep();
    for (int step = 0; step < SLOT_STEPS; step++) begin
      int port = step % PORTS;
      logic [15:0] target = port_address((step + 3) % PORTS, 12'h050);
      realtime fall;
      realtime taken;
      logic [31:0] data;
      bit error;

      open_made_port(port);
      send_made_cells(port, 0, 32'(step) << 24, 4);
      wait (lane_user_cells[port] >= 1);
      @(posedge txsoc[port]);
      fall = $realtime + core_period * real'(step) + 0.1;

      ahb_lock();
      fork
        begin
          ahb_transfer(1, target, 32'h1234_5678 + 32'(step), 3'd2, data, error);
          if ($realtime - HCLK_PERIOD / 2.0 > fall && !error && !(fall <= taken && fall > taken - HCLK_PERIOD))
            fail($sformatf("write cut by rst_n in step %0d answered OKAY", step));
        end
        begin
          @(negedge hclk);
          taken = $realtime + HCLK_PERIOD / 2.0;
        end
        begin
          #(fall - $realtime);
          rst_n_pulse();
        end
      join
      ahb_unlock();

      wait_init();
      read_check(target, 32'd0, '1);
      read_check(port_address(port, 12'h00C), 32'd0, '1);
      if (step % 8 == 7) begin
        read_check(ADDR_FREE_CELLS, 32'd512, '1);
        read_check(ADDR_CELL_DEQ, 32'd0, '1);
      end
    end
    $display("fifo reset sweep: rst_n in %0d cycles of a line slot", SLOT_STEPS);
  endtask

  // a reset in each cycle of a port register access
  // ahb_hresetn steps by hclk cycles, because it leaves the core side running. rst_n alone steps by core
  // cycles from the hclk edge before the request rises to the launch of the acknowledge. the access in the
  // first hclk cycle after the release reads another register, so a late acknowledge of the cut access
  // would show as its data.
  typedef enum {CUT_HRESETN, CUT_RST_N, CUT_BOTH} cut_t;

  task automatic ahb_reset_sweep(cut_t kind);
    logic [15:0] target = port_address(5, 12'h050);
    logic [15:0] other = port_address(2, 12'h020);
    logic [31:0] other_value = 32'h2ACE_0F01;
    bit core_side = kind != CUT_HRESETN;
    realtime step_length = kind == CUT_RST_N ? core_period : HCLK_PERIOD;
    int steps = kind == CUT_RST_N ? 27 : 12;

    wait_init();
    ahb_write(other, other_value);
    for (int step = 0; step < steps; step++) begin
      logic [31:0] old_value = {2'b00, 30'(step * 32'h0101_0101)};
      logic [31:0] new_value = old_value ^ 32'h0055_AA00;
      realtime offset = real'(step) * step_length + (kind == CUT_RST_N ? 4.1 : 0.0);
      int edges = offset > HCLK_PERIOD / 2.0 ? int'($floor((offset - HCLK_PERIOD / 2.0) / HCLK_PERIOD)) + 1 : 0;
      logic [31:0] data;
      bit error;
      bit done_before;
      realtime fall;
      realtime done;

      if (!core_side)
        ahb_write(target, old_value);
      ahb_lock();
      fork
        begin
          ahb_transfer(1, target, new_value, 3'd2, data, error);
          done = $realtime;
        end
        begin
          @(negedge hclk);
          if (kind == CUT_RST_N)
            #(offset);
          else
            repeat (step)
              @(negedge hclk);
          fall = $realtime;
          if (kind != CUT_RST_N)
            ahb_hresetn = 1'b0;
          if (core_side) begin
            rst_n = 1'b0;
            judge = '0;
            if (kind == CUT_RST_N) begin
              #(RST_N_LENGTH);
            end else begin
              #(RST_N_LENGTH - 1.0);
              @(negedge hclk);
            end
            rst_n = 1'b1;
            judge = '1;
          end

          // a release on a falling hclk edge must come after the edge, or the access that follows it
          // would skip its address phase
          if (kind != CUT_RST_N) begin
            #(HRESETN_LENGTH - (core_side ? RST_N_LENGTH : 0.0) - 1.0);
            @(negedge hclk);
            ahb_hresetn = 1'b1;
          end
        end
      join

      // the master sees the last rising edge of a transfer half a cycle later
      done_before = done - HCLK_PERIOD / 2.0 < fall;
      if (edges == 0 && error != core_side)
        fail($sformatf("transfer on the first hclk edge of %s answered %s", kind.name(), error ? "ERROR" : "OKAY"));
      if (edges != 0 && !done_before && !error)
        fail($sformatf("transfer cut by %s after %0d hclk edges answered OKAY", kind.name(), edges));

      // an access started in the high half of hclk would lose its address phase
      if (hclk)
        @(negedge hclk);
      ahb_transfer(0, core_side ? ADDR_ID : other, 32'h0, 3'd2, data, error, 1);
      ahb_unlock();
      if (core_side && !error)
        fail($sformatf("access in the first hclk cycle after %s answered OKAY during init", kind.name()));
      if (!core_side && (error || data !== other_value))
        fail($sformatf("access in the first hclk cycle after ahb_hresetn (cut after %0d edges) gave %08h, %s",
                       edges, data, error ? "ERROR" : "OKAY"));

      if (core_side) begin
        wait_init();
        read_check(target, 32'd0, '1);
        continue;
      end
      ahb_read(target, data);
      if (!(data === new_value && (done_before || edges != 1) || data === old_value && !done_before && edges != 0))
        fail($sformatf("write cut by ahb_hresetn after %0d hclk edges left %08h (old %08h, new %08h)", edges, data,
                       old_value, new_value));
    end
  endtask

  // random traffic on three ports
  // about one neighbouring pair in five is swapped, never the first packet, which sets the window, so the
  // windows hold packets at any moment
  int trial_ports [3];
  logic [15:0] trial_number [PORTS];

  task automatic pick_trial_ports();
    int order [PORTS];
    foreach (order[i])
      order[i] = i;
    order.shuffle();
    for (int i = 0; i < 3; i++)
      trial_ports[i] = order[i];
  endtask

  task automatic random_traffic(int packets, logic [31:0] tag, bit first);
    logic [415:0] store [$];
    int start [$];
    int size [$];
    int owner [$];
    int circuit [$];
    logic [15:0] number [$];
    int mine [$];

    for (int k = 0; k < packets; k++) begin
      int port = trial_ports[$urandom_range(0, 2)];
      int vc = $urandom_range(0, 1);
      start.push_back(store.size());
      size.push_back($urandom_range(1, 4));
      owner.push_back(port);
      circuit.push_back(vc);
      number.push_back(16'd0);
      for (int c = 0; c < size[k]; c++)
        store.push_back(made_cell(port, vc, tag ^ 32'(k << 8), c));
    end

    // numbers and expected order
    for (int slot = 0; slot < 3; slot++) begin
      int port = trial_ports[slot];
      mine.delete();
      for (int k = 0; k < packets; k++)
        if (owner[k] == port)
          mine.push_back(k);
      if (first)
        trial_number[port] = 16'($urandom_range(1, 65000));
      foreach (mine[i]) begin
        number[mine[i]] = trial_number[port];
        trial_number[port] = trial_number[port] == 16'hFFFF ? 16'd1 : trial_number[port] + 16'd1;
      end
      for (int i = first ? 1 : 0; i + 1 < mine.size(); i++)
        if ($urandom_range(0, 4) == 0) begin
          int later = mine[i];
          logic [15:0] earlier = number[mine[i]];
          number[mine[i]] = number[mine[i + 1]];
          number[mine[i + 1]] = earlier;
          mine[i] = mine[i + 1];
          mine[i + 1] = later;
          i++;
        end
      foreach (mine[i])
        for (int c = 0; c < size[mine[i]]; c++)
          expect_made_cell(port, circuit[mine[i]], store[start[mine[i]] + c]);
    end

    for (int k = 0; k < packets; k++) begin
      logic [415:0] packet [$];
      packet.delete();
      for (int c = 0; c < size[k]; c++)
        packet.push_back(store[start[k] + c]);
      make_packet(made_pw(owner[k]), number[k], packet, $urandom_range(0, 3));
    end
    packet_allowance = packet_count;
  endtask

  // minimum length resets from a random state
  // random traffic is cut at a random time with a port register write in flight, a beat of a disabled PW is
  // offered from the start of rst_n, and a write is started inside the reset. in the rst_n trial one port's
  // pclk stops with the reset and starts again under later traffic.
  typedef enum {TRIAL_RST_N, TRIAL_BOTH, TRIAL_HRESETN} trial_t;

  bit stray_taken;

  // ready falls at the first core_clk edge of the reset, and a beat taken at that edge is lost with the traffic
  task automatic offer_stray_beat();
    stray_taken = 0;
    stream_on = 0;
    pkt_valid = 1'b0;
    while (pkt_ready !== 1'b0)
      @(negedge core_clk);
    pkt_valid = 1'b1;
    pkt_sop = 1'b1;
    pkt_eop = 1'b1;
    pkt_bcnt = 4'd8;
    pkt_pw = 6'(STRAY_PW);
    pkt_data = 64'h0000_0007_5EED_0001;
    do
      @(negedge core_clk);
    while (pkt_ready !== 1'b1);
    @(negedge core_clk);
    pkt_valid = 1'b0;
    stray_taken = 1;
  endtask

  task automatic reset_trial(trial_t kind);
    int stopped;
    logic [15:0] cut_target;
    logic [31:0] cut_value = 32'h1555_0000 | 32'(kind);
    logic [31:0] base [COUNTERS];
    logic [31:0] counters [COUNTERS];
    logic [31:0] data;
    bit cut_error;
    bit late_error;
    realtime fall;
    realtime taken;
    bit fell = 0;

    pick_trial_ports();
    stopped = kind == TRIAL_RST_N ? trial_ports[0] : -1;
    cut_target = port_address(trial_ports[1], 12'h070);
    made_traffic_start();
    for (int slot = 0; slot < 3; slot++)
      open_made_port(trial_ports[slot], 2, 16'($urandom_range(1, 2)));
    if (kind == TRIAL_HRESETN)
      read_counters(base);
    random_traffic(24, 32'hC0DE_0000 | 32'(kind) << 12, 1);

    repeat ($urandom_range(50, 700))
      @(negedge core_clk);
    #(real'($urandom_range(0, 800)) / 1000.0);
    $display("reset trial %s with %0d of %0d beats taken and %0d of %0d cells out", kind.name(), beat_index,
             beat_count, received, expected_count);
    if (stopped >= 0)
      pclk_run[stopped] = 0;

    ahb_lock();
    fork
      begin
        // a reset that falls before the address phase holds the cut transfer instead, and may be over when it ends
        ahb_transfer(1, cut_target, cut_value, 3'd2, data, cut_error);
        wait (fell);
        repeat (2)
          @(negedge hclk);
        ahb_transfer(1, ADDR_SWEEP_LIMIT, 32'h77, 3'd2, data, late_error, 1);
      end
      begin
        @(negedge hclk);
        taken = $realtime + HCLK_PERIOD / 2.0;
      end
      begin
        #(HCLK_PERIOD * real'($urandom_range(0, 10)));
        fall = $realtime;
        fell = 1;
        if (kind != TRIAL_HRESETN) begin
          rst_n = 1'b0;
          judge = '0;
          fork
            offer_stray_beat();
          join_none
        end
        if (kind != TRIAL_RST_N)
          ahb_hresetn = 1'b0;
        if (kind != TRIAL_HRESETN) begin
          #(RST_N_LENGTH);
          rst_n = 1'b1;
          judge = '1;
          made_traffic_start(0);
        end
        if (kind != TRIAL_RST_N) begin
          #(HRESETN_LENGTH - (kind == TRIAL_BOTH ? RST_N_LENGTH : 0.0));
          ahb_hresetn = 1'b1;
        end
      end
    join
    ahb_unlock();

    // traffic and counters run through ahb_hresetn
    if (kind == TRIAL_HRESETN) begin
      bit held = fall <= taken && fall > taken - HCLK_PERIOD;
      if (late_error)
        fail("write started in ahb_hresetn answered ERROR");
      read_check(ADDR_SWEEP_LIMIT, 32'h77, '1);
      ahb_write(ADDR_SWEEP_LIMIT, 32'h0);
      ahb_read(cut_target, data);
      if (data !== 32'd0 && data !== cut_value || !cut_error && data !== cut_value || held && cut_error)
        fail($sformatf("write cut by ahb_hresetn left %08h (%s)", data, cut_error ? "ERROR" : "OKAY"));
      made_drain();
      read_counters(counters);
      for (int i = 0; i < COUNTERS; i++) begin
        logic [31:0] expected = base[i];
        if (i == 0)
          expected += 32'(made_packets_sent);
        if (i == 2 || i == 10 || i == 11)
          expected += 32'(made_cells_sent);
        if (counters[i] !== expected)
          fail($sformatf("counter at %04h reads %0d after ahb_hresetn, expected %0d", ADDR_COUNTERS + 16'(4 * i),
                         counters[i], expected));
      end
      return;
    end

    if (!late_error)
      fail($sformatf("write started in the reset answered OKAY during init (%s)", kind.name()));
    wait_init();
    wait (stray_taken);
    start_stream();
    repeat (8)
      @(negedge core_clk);
    expect_reset_globals(stopped);
    expect_reset_port(trial_ports[0], 1, stopped < 0);
    expect_reset_port(trial_ports[1], 0);
    expect_reset_port(trial_ports[2], 0);
    expect_reset(cut_target, 32'd0);
    check_reset_reads();
    if (stopped < 0)
      return;

    // stopped port's pclk side still in reset
    for (int slot = 0; slot < 3; slot++)
      open_made_port(trial_ports[slot], 2);
    random_traffic(16, 32'hBEEF_0000, 1);
    made_drain_except(stopped);
    for (int vc = 0; vc < 2; vc++) begin
      ahb_read(port_address(stopped, 12'(vc * 16 + 8)), data);
      if (int'(data[25:16]) != expected_queue[stopped][vc].size())
        fail($sformatf("port %0d VC %0d backlog %0d with its pclk side in reset, %0d cells enqueued", stopped, vc,
                       data[25:16], expected_queue[stopped][vc].size()));
    end
    read_check(port_address(stopped, 12'h800), 32'd0, '1);
    random_traffic(16, 32'hFEED_0000, 0);
    repeat ($urandom_range(20, 600))
      @(negedge core_clk);
    pclk_run[stopped] = 1;
    made_drain();
    read_check(port_address(stopped, 12'h800), 32'd1, '1);
  endtask

  // test groups
  // each group runs in a process of its own, because every task is inlined into the coroutine of its process
  // and one very large coroutine takes many minutes to compile
  int test_group = 0;

  initial begin
    wait (test_group == 1);
    fifo_reset_sweep();
    test_group = 2;
  end

  initial begin
    cut_t kinds [3] = '{CUT_HRESETN, CUT_RST_N, CUT_BOTH};
    wait (test_group == 2);
    foreach (kinds[i])
      ahb_reset_sweep(kinds[i]);
    test_group = 3;
  end

  initial begin
    wait (test_group == 3);
    for (int i = 0; i < 3; i++)
      reset_trial(trial_t'(i));
    test_group = 4;
  end

  // transfers at the start of a reset
  // the master drives the address phase in the cycle in which the reset falls, so the first hclk edge of the
  // reset samples it
  localparam logic [15:0] ADDR_MAP_83 = 16'h2800 + 16'(4 * 83);

  task automatic transfer_at_reset_start(bit write, bit core_side, logic [31:0] wdata, output logic [31:0] rdata,
                                         output bit error);
    logic [31:0] data;
    bit answer;

    ahb_lock();
    fork
      ahb_transfer(write, ADDR_MAP_83, wdata, 3'd2, data, answer);
      begin
        @(negedge hclk);
        #(HCLK_PERIOD / 4.0);
        if (core_side) begin
          rst_n = 1'b0;
          judge = '0;
          #(RST_N_LENGTH);
          rst_n = 1'b1;
          judge = '1;
        end else begin
          ahb_hresetn = 1'b0;
          #(HRESETN_LENGTH - 1.0);
          @(negedge hclk);
          ahb_hresetn = 1'b1;
        end
      end
    join
    ahb_unlock();
    rdata = data;
    error = answer;
  endtask

  // ahb_hresetn alone holds the transfer and makes it after the reset. rst_n puts the core side in reset behind
  // the held transfer, which then gets ERROR.
  task automatic reset_start_transfers();
    for (int step = 0; step < 4; step++) begin
      bit write = step % 2 == 0;
      bit core_side = step >= 2;
      string kind = write ? "write" : "read";
      string reset = core_side ? "rst_n" : "ahb_hresetn";
      string what = {kind, " sampled on the first edge of ", reset};
      logic [31:0] data;
      bit error;

      if (write)
        ahb_write(ADDR_MAP_83, 32'h1F);
      read_check(ADDR_ID, ID_VALUE, '1);
      transfer_at_reset_start(write, core_side, 32'h0A, data, error);
      if (core_side) begin
        if (!error)
          fail($sformatf("%s answered OKAY with %08h", what, data));
        wait_init();
      end else if (error || !write && data !== 32'h0A) begin
        fail($sformatf("%s gave %08h, %s", what, data, error ? "ERROR" : "OKAY"));
      end
      if (write)
        read_expect(ADDR_MAP_83, core_side ? 32'h0 : 32'h0A, '1, what);
    end

    // the reset falls while the OKAY of a read is on the bus, which the master samples just before the next edge
    for (int step = 0; step < 2; step++) begin
      bit core_side = step == 1;
      string reset = core_side ? "rst_n" : "ahb_hresetn";
      logic [31:0] data;
      bit error;

      ahb_lock();
      ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, data, error);
      if (core_side) begin
        rst_n = 1'b0;
        judge = '0;
      end else begin
        ahb_hresetn = 1'b0;
      end
      #(HCLK_PERIOD / 2.0 - 0.1);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE)
        fail($sformatf("OKAY on the bus when %s fell became ready %b, resp %b, data %08h", reset, ahb_hreadyout,
                       ahb_hresp, ahb_hrdata));
      @(negedge hclk);
      #(core_side ? RST_N_LENGTH : HRESETN_LENGTH);
      rst_n = 1'b1;
      ahb_hresetn = 1'b1;
      judge = '1;
      ahb_unlock();
      if (core_side)
        wait_init();
    end
  endtask

  // ahb_hresetn during a long PW table read
  // a release walk holds back the hold answers of two PWs, so neither entry line is free and the read of a
  // third PW waits. the reset cuts the read and the next read must get its own answer. the queue limit of 0
  // drops every released cell, so nothing reaches the lane.
  localparam int WALK_CELLS = 160;

  task automatic hresetn_cuts_long_access(int port);
    int walker = made_pw(port);
    int first_held = 40;
    int second_held = 41;
    int waiting = 46;
    int enabled [4] = '{walker, first_held, second_held, waiting};
    int entry = 32 * port;
    logic [31:0] word_0 = 32'h10 | 32'(port << 1 | 1);
    logic [415:0] atm_cells [$];
    logic [31:0] data;
    bit error;
    realtime rise;

    made_traffic_start();
    foreach (enabled[i])
      made_write(pw_word(enabled[i], 0), 32'(port << 1 | 1));
    made_write(16'h2000 + 16'(8 * entry), {4'd0, 12'(port), 16'(MADE_VCI)});
    made_write(16'h2004 + 16'(8 * entry), 32'(walker));

    make_packet(walker, 16'd100, '{});
    make_packet(first_held, 16'd10, '{});
    make_packet(second_held, 16'd10, '{});
    atm_cells.delete();
    for (int i = 0; i < WALK_CELLS; i++)
      atm_cells.push_back(made_cell(port, 0, 32'h5900_0000, i));
    make_packet(walker, 16'd102, atm_cells);
    make_packet(walker, 16'd101, '{made_cell(port, 0, 32'h5901_0000, 0)});
    make_packet(first_held, 16'd12, '{});
    make_packet(second_held, 16'd12, '{});
    packet_allowance = packet_count;
    while (!stream_done())
      @(negedge core_clk);
    repeat (20)
      @(negedge core_clk);

    ahb_lock();
    fork
      ahb_transfer(0, pw_word(waiting, 0), 32'h0, 3'd2, data, error);
      begin
        @(negedge hclk);
        #(60.0);
        ahb_hresetn = 1'b0;
        #(HRESETN_LENGTH - 1.0);
        @(negedge hclk);
        ahb_hresetn = 1'b1;
        rise = $realtime;
      end
    join
    if (!error)
      fail($sformatf("PW read cut by ahb_hresetn answered OKAY with %08h", data));
    ahb_transfer(0, ADDR_ID, 32'h0, 3'd2, data, error, 1);
    ahb_unlock();
    $display("ID read after ahb_hresetn cut a PW read behind a release walk answered after %0.1f ns",
             $realtime - rise);
    if (error || data !== ID_VALUE)
      fail($sformatf("ID read after ahb_hresetn cut a PW read gave %08h, %s", data, error ? "ERROR" : "OKAY"));
    if ($realtime - rise < 4.0 * HRESETN_LENGTH)
      fail("the PW read did not outlast ahb_hresetn");

    read_expect(pw_word(waiting, 0), word_0, '1, "PW word 0 after the walk");
    read_expect(ADDR_FREE_CELLS, 32'd512, '1, "free cells after the walk");
  endtask

  initial begin
    wait (test_group == 4);
    reset_start_transfers();
    hresetn_cuts_long_access(3);
    test_group = 5;
  end

  task automatic run_reset_edges();
    lane_watch = 1;
    rst_n_pulse();
    wait_init();
    test_group = 1;
    wait (test_group == 5);
    $display("lanes woken from reset %p", lanes_woken);
  endtask

  // requests that meet
  task automatic read_expect(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: read %04h = %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // PW word 0 written and read among packets of the PW
  // empty unsequenced packets keep the entry in pw_check without moving its window, and the resync written
  // among them must survive, so a later jump of the sequence is taken in order
  task automatic pw_entry_meets_packets(int port);
    int pw = made_pw(port);
    logic [31:0] entry = {16'd101, 16'(port << 1 | 1)};

    open_made_port(port);
    send_made_cells(port, 0, 32'h5100_0000, 1, 16'd100);
    made_drain();

    for (int k = 0; k < 600; k++)
      make_packet(pw, 16'd0, '{});
    send_made_cells(port, 0, 32'h5101_0000, 2);
    repeat (40)
      @(negedge core_clk);
    made_write(pw_word(pw, 0), entry | 32'h10);
    for (int k = 0; k < 3; k++) begin
      read_expect(pw_word(pw, 0), entry | 32'h10, '1, "PW word 0 among packets");
      read_expect(pw_word(pw, 1), 32'h0001_0000, '1, "PW word 1 among packets");
      read_expect(pw_word(pw, 3), 32'd0, '1, "PW word 3 among packets");
    end
    made_drain();

    send_made_cells(port, 0, 32'h5102_0000, 2, 16'd40000);
    made_drain();
    read_expect(pw_word(pw, 0), {16'd40001, 16'(port << 1 | 1)}, '1, "PW word 0 after the resync");
    read_expect(ADDR_LOST, 32'd0, '1, "CNT_LOST after the resync");
  endtask

  // sweep visits and host reads among packets of the PW
  // PWs 56 to 63 each hold a seen position, so the sweep visits nine PWs a round, and SWEEP_LIMIT is too
  // high for any of them to time out. CNT_PKT_IN is read while it counts one packet a cycle.
  task automatic sweep_meets_packets(int port);
    int pw = made_pw(port);
    logic [415:0] missing [$];
    logic [31:0] last = 32'd0;
    logic [31:0] final_count;
    logic [31:0] data;

    open_made_port(port);
    for (int other = 56; other < 64; other++)
      made_write(pw_word(other, 0), 32'(port << 1 | 1));
    for (int other = 56; other < 64; other++) begin
      make_packet(other, 16'd500, '{});
      make_packet(other, 16'd502, '{});
    end
    ahb_write(ADDR_SWEEP_LIMIT, 32'hFFFF);
    send_made_cells(port, 0, 32'h5200_0000, 1, 16'd200);
    make_cells(port, 0, 32'h5203_0000, 1, missing);
    send_made_cells(port, 0, 32'h5201_0000, 2, 16'd202);
    send_made_cells(port, 0, 32'h5202_0000, 1, 16'd203);
    made_drain_except(port);

    ahb_read(ADDR_PKT_IN, data);
    final_count = data + 32'd1500;
    for (int k = 0; k < 1500; k++)
      make_packet(pw, 16'd0, '{});
    packet_allowance = packet_count;
    repeat (20)
      @(negedge core_clk);
    for (int k = 0; k < 12; k++) begin
      read_expect(pw_word(pw, 0), {16'd201, 16'(port << 1 | 1)}, '1, "PW word 0 with a sweep");
      read_expect(pw_word(pw, 1), 32'h0001_0005, '1, "PW word 1 with a sweep");
      ahb_read(ADDR_PKT_IN, data);
      if (data < last || data > final_count)
        fail($sformatf("CNT_PKT_IN reads %0d after %0d, final %0d", data, last, final_count));
      last = data;
    end
    while (!stream_done())
      @(negedge core_clk);

    ahb_write(ADDR_SWEEP_LIMIT, 32'h0);
    send_packet(port, 16'd201, missing);
    made_drain();
    read_expect(ADDR_PKT_IN, final_count + 32'd1, '1, "CNT_PKT_IN after the sweep");
    read_expect(pw_word(pw, 0), {16'd204, 16'(port << 1 | 1)}, '1, "PW word 0 after the sweep");
    read_expect(pw_word(pw, 2), 32'd0, '1, "PW word 2 after the sweep");
    read_expect(ADDR_TIMEOUT, 32'd0, '1, "CNT_TIMEOUT after the sweep");
  endtask

  // queue limit written and counters read while cells are appended and dropped
  // T stays 0 until the end, so the queue keeps its first four cells and the limit can move between 3 and 4
  // without changing which cells are dropped
  task automatic qstate_meets_cells(int port);
    logic [15:0] counters [4];
    logic [31:0] last [4] = '{0, 0, 0, 0};
    logic [31:0] final_count [4];
    logic [31:0] limit = 32'd4;
    logic [31:0] data;

    open_made_port(port, 1, 16'd0);
    made_write(queue_word(port, 0, 0), 32'd4 << 16);
    read_counters(counter_base);
    counters = '{ADDR_CELL_IN, ADDR_QLIMIT, ADDR_CELL_ENQ, 16'h0000};
    counters[3] = queue_word(port, 0, 1);
    final_count = '{counter_base[2] + 32'd160, counter_base[6] + 32'd156, counter_base[10] + 32'd4, 32'd156};
    for (int k = 0; k < 40; k++) begin
      logic [415:0] atm_cells [$];
      atm_cells.delete();
      for (int i = 0; i < 4; i++) begin
        atm_cells.push_back(made_cell(port, 0, 32'h5300_0000 | 32'(k << 8), i));
        if (k == 0)
          expect_made_cell(port, 0, atm_cells[i]);
      end
      send_packet(port, 16'd0, atm_cells);
    end

    do
      ahb_read(queue_word(port, 0, 0), data);
    while (data[9:0] != 10'd4);
    for (int i = 0; !stream_done(); i = (i + 1) % 4) begin
      limit = 32'd7 - limit;
      ahb_write(queue_word(port, 0, 0), limit << 16);
      read_expect(queue_word(port, 0, 0), limit << 16 | 32'd4, '1, "QSTATE word 0 while cells are dropped");
      ahb_read(counters[i], data);
      if (data < last[i] || data > final_count[i])
        fail($sformatf("register %04h reads %0d after %0d, final %0d", counters[i], data, last[i],
                       final_count[i]));
      last[i] = data;
    end
    ahb_write(queue_word(port, 0, 0), 32'd4 << 16);
    repeat (100)
      @(negedge core_clk);
    read_expect(queue_word(port, 0, 0), 32'd4 << 16 | 32'd4, '1, "QSTATE word 0 after the drops");
    for (int i = 0; i < 4; i++)
      read_expect(counters[i], final_count[i], '1, "count after the drops");

    made_write(port_address(port, 12'h004), 32'd1);
    made_drain();
    read_expect(queue_word(port, 0, 0), 32'd4 << 16, '1, "QSTATE word 0 after the queue drained");
  endtask

  // DEQ_MAX cleared, queue limit written and line counters read in a busy line slot
  // a single busy port measures 9 and the clear wins over a measurement in its cycle, so each reading is
  // 0 or 9
  task automatic deq_max_meets_dequeue(int port);
    logic [31:0] data;
    int lane_before;
    int seen [2] = '{0, 0};

    open_made_port(port);
    for (int k = 0; k < 10; k++)
      send_made_cells(port, 0, 32'h5400_0000 | 32'(k << 8), 4);
    wait (lane_user_cells[port] >= 1);
    for (int step = 0; step < SLOT_STEPS; step += 4) begin
      logic [11:0] offset = step % 8 == 0 ? 12'h808 : 12'h00C;
      @(posedge txsoc[port]);
      #(core_period * real'(step));
      ahb_write(port_address(port, 12'h804), 32'd0);
      ahb_read(port_address(port, 12'h804), data);
      if (data !== 32'd0 && data !== 32'd9)
        fail($sformatf("DEQ_MAX reads %0d after a clear in cycle %0d of a slot", data, step));
      seen[data == 32'd9]++;
      ahb_write(queue_word(port, 0, 0), 32'd512 << 16);
      lane_before = lane_user_cells[port];
      ahb_read(port_address(port, offset), data);
      if (int'(data) + 1 < lane_before || int'(data) > lane_user_cells[port] + 1)
        fail($sformatf("register %03h of port %0d reads %0d with the lane at %0d to %0d", offset, port, data,
                       lane_before, lane_user_cells[port]));
    end
    made_drain();
    read_expect(queue_word(port, 0, 0), 32'd512 << 16, '1, "QSTATE word 0 after the limit writes");

    ahb_write(port_address(port, 12'h804), 32'd0);
    read_expect(port_address(port, 12'h804), 32'd0, '1, "DEQ_MAX after a clear");
    send_made_cells(port, 0, 32'h5401_0000, 1);
    made_drain();
    read_expect(port_address(port, 12'h804), 32'd9, '1, "DEQ_MAX after one dequeue");
    $display("DEQ_MAX in a busy slot: %0d readings of 0, %0d of 9", seen[0], seen[1]);
  endtask

  // VC_OUT and VC_GCRA written over a backlog
  task automatic vc_out_meets_backlog(int port);
    logic [29:0] header = 30'h2ABC_1357;

    open_made_port(port, 1, 16'd0);
    made_vc_out[port][0] = header;
    send_made_cells(port, 0, 32'h5500_0000, 3);
    made_drain_except(port);
    read_expect(port_address(port, 12'h008), 32'd3 << 16, 32'h03FF_0000, "backlog ahead of the VC_OUT write");
    made_write(port_address(port, 12'h000), 32'(header));
    made_write(port_address(port, 12'h004), 32'd1);
    made_drain();
  endtask

  // PW moved to another port with packets held
  task automatic pw_port_meets_held(int port, int other);
    int pw = made_pw(port);
    int entry = 32 * other;
    logic [415:0] moved [$];

    open_made_port(port);
    made_write(16'h2000 + 16'(8 * entry), {4'd0, 12'(port), 16'(MADE_VCI)});
    made_write(16'h2004 + 16'(8 * entry), 32'(pw));
    made_write(16'h2800 + 16'(4 * entry), 32'd1);
    made_write(queue_word(other, 1, 0), 32'd512 << 16);
    made_write(port_address(other, 12'h014), 32'd1);

    send_made_cells(port, 0, 32'h5600_0000, 1, 16'd300);
    make_cells(port, 0, 32'h5603_0000, 1, moved, other, 1);
    send_made_cells(port, 0, 32'h5601_0000, 2, 16'd302);
    send_made_cells(port, 0, 32'h5602_0000, 1, 16'd303);
    made_drain_except(port);
    read_expect(pw_word(pw, 1), 32'h0001_0005, '1, "PW word 1 with two packets held");
    made_write(pw_word(pw, 0), 32'(other << 1 | 1));

    send_packet(port, 16'd301, moved);
    made_drain();
    read_expect(pw_word(pw, 0), {16'd304, 16'(other << 1 | 1)}, '1, "PW word 0 after the move");
  endtask

  // full buffer and a queue at its limit
  // six ports pile up 512 cells at T = 0, then a cell comes for a queue whose limit is 0
  task automatic full_buffer_meets_limit();
    logic [31:0] base [COUNTERS];
    logic [31:0] counters [COUNTERS];
    logic [31:0] data;

    for (int port = 0; port < 6; port++)
      open_made_port(port, 2, 16'd0);
    made_write(queue_word(0, 1, 0), 32'd0);
    read_check(ADDR_FREE_CELLS, 32'd512, '1);
    read_counters(base);
    for (int k = 0; k < 128; k++)
      send_made_cells(k % 6, 0, 32'h5700_0000 | 32'(k << 8), 4);
    do
      ahb_read(ADDR_FREE_CELLS, data);
    while (data != 32'd0 || !stream_done());

    make_packet(made_pw(0), 16'd0, '{made_cell(0, 1, 32'h5701_0000, 0)});
    packet_allowance = packet_count;
    while (!stream_done())
      @(negedge core_clk);
    repeat (40)
      @(negedge core_clk);
    read_counters(counters);
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] expected = base[i];
      if (i == 0)
        expected += 32'd129;
      if (i == 2)
        expected += 32'd513;
      if (i == 5)
        expected += 32'd1;
      if (i == 10)
        expected += 32'd512;
      if (counters[i] !== expected)
        fail($sformatf("counter at %04h reads %0d with the buffer full, expected %0d", ADDR_COUNTERS + 16'(4 * i),
                       counters[i], expected));
    end
    read_check(queue_word(0, 1, 1), 32'd0, '1);

    for (int port = 0; port < 6; port++)
      made_write(port_address(port, 12'h004), 32'd1);
    made_drain();
    read_check(ADDR_FREE_CELLS, 32'd512, '1);
  endtask

  initial begin
    wait (test_group == 11);
    pw_entry_meets_packets(1);
    sweep_meets_packets(2);
    qstate_meets_cells(3);
    test_group = 12;
  end

  initial begin
    wait (test_group == 12);
    deq_max_meets_dequeue(4);
    vc_out_meets_backlog(5);
    pw_port_meets_held(6, 7);
    full_buffer_meets_limit();
    test_group = 13;
  end

  task automatic run_contention();
    lane_watch = 1;
    rst_n_pulse();
    wait_init();
    test_group = 11;
    wait (test_group == 14);
  endtask

  // pclk side in reset
  // port 7's pclk starts only after the first initialisation, and the late port of the resets run is stopped
  // before rst_n, so the line-side registers are read with the pclk side never out of reset. a count left
  // unreset since power-up shows as unknown at gate level, but in verilator only with random initial values
  localparam int LATE_PCLK_PORT = 7;

  task automatic hold_late_pclk();
    pclk_run[LATE_PCLK_PORT] = 0;
  endtask

  task automatic start_late_pclk();
    line_reset_reads(LATE_PCLK_PORT);
    pclk_run[LATE_PCLK_PORT] = 1;
  endtask

  task automatic line_reset_reads(int port);
    logic [31:0] data;

    ahb_read(ADDR_STATUS, data);
    if (data[8 + port])
      fail($sformatf("STATUS shows port %0d running with its pclk side in reset", port));
    read_expect(port_address(port, 12'h800), 32'd0, '1, "PORT_STATUS with the pclk side in reset");
    read_expect(port_address(port, 12'h808), 32'd0, '1, "CELLS_SENT with the pclk side in reset");
    read_expect(port_address(port, 12'h80C), 32'd0, '1, "IDLE_SENT with the pclk side in reset");
    read_expect(port_address(port, OFFSET_SLOT_COUNT), 32'd0, '1, "SLOT_COUNT with the pclk side in reset");
    for (int vc = 0; vc < VCS; vc++)
      read_expect(port_address(port, 12'(vc * 16 + 12)), 32'd0, '1, "VC_SENT with the pclk side in reset");
  endtask

  // GCRA fields at both ends of their range
  // T and L keep bits 13:0 of their halves. the largest T and L leave a TAT T + L - 1 slots ahead of the
  // count, which must still read as ahead, and the largest L from a TAT at the count lets a burst through
  localparam logic [31:0] GCRA_FIELDS = 32'h3FFF_3FFF;
  localparam int FIRST_CELL_SLOTS = 60;
  localparam int HOLD_SLOTS = 100;

  task automatic gcra_write(int port, int vc, logic [31:0] data);
    made_write(port_address(port, 12'(vc * 16 + 4)), data);
    read_expect(port_address(port, 12'(vc * 16 + 4)), data & GCRA_FIELDS, '1, "VC_GCRA after a wide write");
  endtask

  // until the VC has sent target cells in all, for at most the given number of line slots
  task automatic wait_vc_cells(int port, int vc, int target, int slots);
    int last = lane_slots[port] + slots;
    while (cells_of_vc[port][vc] < target && lane_slots[port] < last)
      @(negedge core_clk);
  endtask

  function automatic void expect_vc_cells(int port, int vc, int target, string what);
    if (cells_of_vc[port][vc] != target)
      fail($sformatf("port %0d VC %0d sent %0d cells %s, expected %0d", port, vc, cells_of_vc[port][vc], what,
                     target));
  endfunction

  // TAT less SLOT_COUNT as a signed slot difference
  task automatic read_tat_ahead(int port, int vc, output logic [15:0] tat, output int ahead);
    logic [31:0] state;
    logic [31:0] slot;
    ahb_read(port_address(port, 12'(vc * 16 + 8)), state);
    ahb_read(port_address(port, OFFSET_SLOT_COUNT), slot);
    tat = state[15:0];
    ahead = int'(signed'(16'(tat - slot[15:0])));
  endtask

  task automatic gcra_range(int port);
    int sent [3];
    logic [15:0] tat;
    logic [15:0] tat_later;
    int ahead;
    int later;
    bit built;

    open_made_port(port, 3, 16'd0);
    foreach (sent[vc])
      sent[vc] = cells_of_vc[port][vc];

    // T of 40,000 keeps 7,232 and holds the second cell, then the largest L lets the rest go
    gcra_write(port, 0, 32'd40000);
    send_made_cells(port, 0, 32'h5800_0000, 3);
    wait_vc_cells(port, 0, sent[0] + 1, FIRST_CELL_SLOTS);
    wait_vc_cells(port, 0, sent[0] + 2, HOLD_SLOTS);
    expect_vc_cells(port, 0, sent[0] + 1, $sformatf("at T = 7232 within %0d slots", HOLD_SLOTS));
    read_tat_ahead(port, 0, tat, ahead);
    if (ahead < 7232 - HOLD_SLOTS - 20 || ahead > 7232)
      fail($sformatf("port %0d VC 0 TAT %0d slots ahead %0d slots after a cell at T = 7232", port, ahead,
                     HOLD_SLOTS));
    gcra_write(port, 0, 32'hFFFF_0000 | 32'd40000);
    wait_vc_cells(port, 0, sent[0] + 3, 4);
    expect_vc_cells(port, 0, sent[0] + 3, "within 4 slots of L = 16383");

    // L of 40,000 keeps 7,232 and lets a burst go from a TAT at the count
    gcra_write(port, 1, 32'd40000 << 16 | 32'd1);
    send_made_cells(port, 1, 32'h5801_0000, 3);
    wait_vc_cells(port, 1, sent[1] + 1, FIRST_CELL_SLOTS);
    wait_vc_cells(port, 1, sent[1] + 3, 4);
    expect_vc_cells(port, 1, sent[1] + 3, "at T = 1 and L = 7232");

    // largest T and L, the second cell at once and TAT about T + L ahead, where the idle catch-up leaves it
    gcra_write(port, 2, 32'hFFFF_FFFF);
    send_made_cells(port, 2, 32'h5802_0000, 2);
    wait_vc_cells(port, 2, sent[2] + 1, FIRST_CELL_SLOTS);
    wait_vc_cells(port, 2, sent[2] + 2, 4);
    expect_vc_cells(port, 2, sent[2] + 2, "at T = L = 16383");
    read_tat_ahead(port, 2, tat, ahead);
    if (ahead < 32766 - 20 || ahead > 32765)
      fail($sformatf("port %0d VC 2 TAT %0d slots ahead after two cells at T = L = 16383", port, ahead));
    later = lane_slots[port] + 20;
    wait (lane_slots[port] >= later);
    read_tat_ahead(port, 2, tat_later, later);
    if (tat_later !== tat)
      fail($sformatf("port %0d VC 2 TAT moved from %0d to %0d while idle and %0d slots ahead", port, tat,
                     tat_later, ahead));
    made_drain();

    // every VC keeps exactly both fields, and from the first VC that reads 0 on, the VCs are not built
    built = 1;
    for (int vc = 0; vc < VCS; vc++) begin
      logic [15:0] address = port_address(port, 12'(vc * 16 + 4));
      logic [31:0] data;
      made_write(address, '1);
      ahb_read(address, data);
      if (data == 32'd0 && vc > 2)
        built = 0;
      if (data !== (built ? GCRA_FIELDS : 32'd0))
        fail($sformatf("port %0d VC %0d VC_GCRA reads %08h after a write of ones", port, vc, data));
      made_write(address, 32'd0);
      read_expect(address, 32'd0, '1, "VC_GCRA after a write of 0");
    end
  endtask

  initial begin
    wait (test_group == 13);
    gcra_range(1);
    test_group = 14;
  end


  // output rate with every port backlogged
  // each port gets four VCs at T = 1 and L = 0, its cells are queued while its pclk is stopped, and the
  // lanes are recorded slot by slot from the restart until every cell is out
  localparam int RATE_VCS = 4;
  localparam int RATE_CELLS = 62;
  localparam int RATE_SETTLE = 4;
  localparam int RATE_WINDOW = 46;
  localparam int RATE_BACKLOG = 12;
  localparam realtime LINE_SLOT = 13.5 * 3.2;
  localparam realtime RATE_TIME_LIMIT = 90_000.0;

  bit rate_run = 0;
  bit rate_watch = 0;
  realtime rate_start;
  realtime rate_end [PORTS][$];
  int rate_vc [PORTS][$];
  int rate_queued [PORTS];

  for (genvar n = 0; n < PORTS; n++) begin : gen_rate
    always @(lane_user_cells[n])
      if (rate_watch && lane_user_cells[n] != 0) begin
        rate_end[n].push_back($realtime);
        rate_vc[n].push_back(int'(lane_cell[n][408:404]));
      end

    always @(lane_idle_cells[n])
      if (rate_watch && lane_idle_cells[n] != 0) begin
        rate_end[n].push_back($realtime);
        rate_vc[n].push_back(-1);
      end
  end

  initial begin
    wait (rate_run);
    #(RATE_TIME_LIMIT);
    fail($sformatf("watchdog: run still going after %0.0f ns, %0d cells missing", RATE_TIME_LIMIT, outstanding));
    report_lanes();
    finish_run();
  end

  task automatic open_rate_port(int port);
    open_made_port(port, RATE_VCS);
    for (int vc = 0; vc < RATE_VCS; vc++) begin
      made_write(port_address(port, 12'(vc * 16)), {4'd0, 12'(16'h0040 + port), 16'(16'h0200 + vc)});
      made_write(queue_word(port, vc, 0), 32'd1023 << 16);
    end
  endtask

  // aligned lanes stop at the start of a slot, so that their slots start together again
  task automatic queue_rate_cells(logic [PORTS-1:0] ports, int cells, logic [31:0] tag, bit align);
    logic [PORTS-1:0] running = ports;

    if (align) begin
      while (running != '0) begin
        @(txsoc);
        for (int n = 0; n < PORTS; n++)
          if (running[n] && txsoc[n] === 1'b1) begin
            pclk_run[n] = 1'b0;
            running[n] = 1'b0;
          end
      end
    end else begin
      pclk_run &= ~ports;
    end
    repeat (20)
      @(negedge core_clk);
    for (int k = 0; k < cells; k++)
      for (int port = 0; port < PORTS; port++)
        if (ports[port])
          send_made_cells(port, k % RATE_VCS, tag | 32'(k << 4 | port), 1);
    while (!stream_done())
      @(negedge core_clk);
    repeat (100)
      @(negedge core_clk);
    for (int port = 0; port < PORTS; port++)
      rate_queued[port] = ports[port] ? cells : 0;
  endtask

  // in phase, or one by one within a line slot at random steps
  task automatic start_rate_lanes(logic [PORTS-1:0] ports, bit spread);
    for (int n = 0; n < PORTS; n++) begin
      rate_end[n].delete();
      rate_vc[n].delete();
    end
    rate_watch = 1;
    if (spread) begin
      for (int n = 0; n < PORTS; n++) begin
        if (!ports[n])
          continue;
        #(real'($urandom_range(0, 5400)) / 1000.0);
        pclk_run[n] = 1'b1;
      end
    end else begin
      pclk_run |= ports;
    end
    rate_start = $realtime;
    made_drain();
    rate_watch = 0;
  endtask

  function automatic void show_rate_lanes(logic [PORTS-1:0] ports, realtime first, realtime last);
    for (int n = 0; n < PORTS; n++) begin
      string line = "";
      int user = 0;
      int idle = 0;
      if (!ports[n])
        continue;
      foreach (rate_end[n][i]) begin
        if (rate_end[n][i] < first || rate_end[n][i] >= last)
          continue;
        if (rate_vc[n][i] < 0) begin
          line = {line, " ."};
          idle++;
        end else begin
          line = {line, $sformatf(" %0d", rate_vc[n][i])};
          user++;
        end
      end
      $display("lane %0d: %0d user, %0d idle:%s", n, user, idle, line);
    end
  endfunction

  // user cells of a lane that ended before a time
  function automatic int rate_sent(int port, realtime time_point);
    int sent = 0;
    foreach (rate_end[port][i])
      if (rate_vc[port][i] >= 0 && rate_end[port][i] < time_point)
        sent++;
    return sent;
  endfunction

  // each lane's share of the window is counted in whole slots of its own pclk, because the lanes start
  // their slots at their own phases and a plain time window would cut up to one slot per lane
  task automatic measure_rate(string name, output real figure);
    realtime first = rate_start + RATE_SETTLE * LINE_SLOT;
    realtime last = first + RATE_WINDOW * LINE_SLOT;
    realtime lane_time = 0.0;
    int cells = 0;
    real plain;

    for (int n = 0; n < PORTS; n++) begin
      int left = rate_queued[n] - rate_sent(n, last);
      int slots = 0;
      foreach (rate_end[n][i])
        if (rate_end[n][i] >= first && rate_end[n][i] < last)
          slots++;
      lane_time += real'(slots) * 13.5 * PCLK_PERIOD[n] / real'(PORTS);
      cells += rate_sent(n, last) - rate_sent(n, first);
      if (left <= RATE_BACKLOG)
        fail($sformatf("%s: port %0d holds only %0d cells at the end of the window", name, n, left));
    end
    if (cells == 0) begin
      fail($sformatf("%s: no user cell in the window", name));
      figure = 0.0;
      return;
    end
    plain = (last - first) / core_period / real'(cells);
    figure = lane_time / core_period / real'(cells);
    $display("%s: %0d user cells in %0d line slots (%0.1f core cycles), %0.2f core cycles per cell over the lanes' slots, %0.2f over the window",
             name, cells, RATE_WINDOW, (last - first) / core_period, figure, plain);
    show_rate_lanes('1, first, last);
  endtask

  // the window ends when the first of the ports is down to RATE_BACKLOG cells
  task automatic count_rate_idle(string name, logic [PORTS-1:0] ports);
    realtime first = rate_start + RATE_SETTLE * LINE_SLOT;
    realtime last = $realtime;
    int idle = 0;
    int slots = 0;
    real per_cell = 0.0;

    for (int n = 0; n < PORTS; n++) begin
      int sent = 0;
      if (!ports[n])
        continue;
      foreach (rate_end[n][i]) begin
        if (rate_vc[n][i] < 0)
          continue;
        sent++;
        if (sent == rate_queued[n] - RATE_BACKLOG && rate_end[n][i] < last)
          last = rate_end[n][i];
      end
    end
    for (int n = 0; n < PORTS; n++)
      if (ports[n])
        foreach (rate_end[n][i])
          if (rate_end[n][i] >= first && rate_end[n][i] < last) begin
            slots++;
            if (rate_vc[n][i] < 0)
              idle++;
          end
    if (slots > idle)
      per_cell = (last - first) / core_period / real'(slots - idle);
    $display("%s: %0d idle cells in %0d slots (%0.1f core cycles), %0.2f core cycles per user cell", name, idle,
             slots, (last - first) / core_period, per_cell);
    show_rate_lanes(ports, first, last);
    if (slots == 0)
      fail($sformatf("%s: no slot in the window", name));
    if (idle != 0)
      fail($sformatf("%s: %0d idle cells on lanes whose ports hold more than %0d cells", name, idle, RATE_BACKLOG));
  endtask

  task automatic run_outrate();
    real figure;
    real worst = 0.0;
    real shown;

    rate_run = 1;
    power_up();
    judge = '1;
    wait_init();
    made_traffic_start();
    for (int port = 0; port < PORTS; port++)
      open_rate_port(port);

    // eight ports, aligned and spread
    queue_rate_cells('1, RATE_CELLS, 32'h6100_0000, 1);
    start_rate_lanes('1, 0);
    measure_rate("eight ports aligned", figure);
    worst = figure;
    queue_rate_cells('1, RATE_CELLS, 32'h6200_0000, 0);
    start_rate_lanes('1, 1);
    measure_rate("eight ports spread", figure);
    if (figure > worst)
      worst = figure;
    shown = real'($rtoi(worst * 100.0 + 0.5)) / 100.0;
    $display("FIGURE core_cycles_per_cell_out %0.2f", shown);
    if (shown > 7.0)
      fail($sformatf("%0.2f core cycles per cell out with every port backlogged, at most 7.0 allowed", shown));

    // fewer ports than the top can serve
    queue_rate_cells(8'h3F, 78, 32'h6300_0000, 1);
    start_rate_lanes(8'h3F, 0);
    count_rate_idle("six ports aligned", 8'h3F);
    queue_rate_cells(8'h11, 48, 32'h6400_0000, 1);
    start_rate_lanes(8'h11, 0);
    count_rate_idle("two ports aligned", 8'h11);
  endtask

endmodule
