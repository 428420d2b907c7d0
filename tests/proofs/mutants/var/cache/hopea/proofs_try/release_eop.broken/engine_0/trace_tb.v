`ifndef VERILATOR
module testbench;
  reg [4095:0] vcdfile;
  reg clock;
`else
module testbench(input clock, output reg genclock);
  initial genclock = 1;
`endif
  reg genclock = 1;
  reg [31:0] cycle = 0;
  reg [15:0] PI_sweep_limit;
  reg [0:0] PI_pwt_req;
  reg [0:0] PI_hold_done_empty;
  reg [8:0] PI_hold_done_head;
  reg [0:0] PI_ing_valid;
  reg [13:0] PI_pwt_addr;
  reg [0:0] PI_pl_ready;
  reg [31:0] PI_pwt_wdata;
  reg [7:0] PI_resync_late;
  reg [0:0] PI_ing_sop;
  reg [0:0] PI_init_busy;
  reg [0:0] PI_ing_eop;
  reg [5:0] PI_ing_pw;
  reg [63:0] PI_ing_data;
  reg [8:0] PI_hold_done_tail;
  reg [0:0] PI_core_clk;
  reg [0:0] PI_core_rst_n;
  reg [3:0] PI_ing_bcnt;
  reg [7:0] PI_init_row;
  reg [0:0] PI_hold_done_valid;
  reg [0:0] PI_pwt_write;
  release_eop UUT (
    .sweep_limit(PI_sweep_limit),
    .pwt_req(PI_pwt_req),
    .hold_done_empty(PI_hold_done_empty),
    .hold_done_head(PI_hold_done_head),
    .ing_valid(PI_ing_valid),
    .pwt_addr(PI_pwt_addr),
    .pl_ready(PI_pl_ready),
    .pwt_wdata(PI_pwt_wdata),
    .resync_late(PI_resync_late),
    .ing_sop(PI_ing_sop),
    .init_busy(PI_init_busy),
    .ing_eop(PI_ing_eop),
    .ing_pw(PI_ing_pw),
    .ing_data(PI_ing_data),
    .hold_done_tail(PI_hold_done_tail),
    .core_clk(PI_core_clk),
    .core_rst_n(PI_core_rst_n),
    .ing_bcnt(PI_ing_bcnt),
    .init_row(PI_init_row),
    .hold_done_valid(PI_hold_done_valid),
    .pwt_write(PI_pwt_write)
  );
`ifndef VERILATOR
  initial begin
    if ($value$plusargs("vcd=%s", vcdfile)) begin
      $dumpfile(vcdfile);
      $dumpvars(0, testbench);
    end
    #5 clock = 0;
    while (genclock) begin
      #5 clock = 0;
      #5 clock = 1;
    end
  end
`endif
  initial begin
`ifndef VERILATOR
    #1;
`endif
    UUT.u_pw_check.answer_distance = 3'b000;
    UUT.u_pw_check.cur = 1'b0;
    UUT.u_pw_check.distance = 16'b0000000000000000;
    UUT.u_pw_check.distance_far = 1'b0;
    UUT.u_pw_check.distance_zero = 1'b0;
    UUT.u_pw_check.drop_late = 1'b0;
    UUT.u_pw_check.excess = 16'b0000000000000000;
    UUT.u_pw_check.flush = 1'b0;
    UUT.u_pw_check.host_pending = 1'b0;
    UUT.u_pw_check.host_pw = 6'b000000;
    UUT.u_pw_check.host_wdata = 32'b00000000000000000000000000000000;
    UUT.u_pw_check.host_word = 3'b000;
    UUT.u_pw_check.host_write = 1'b0;
    UUT.u_pw_check.in_work = 1'b0;
    UUT.u_pw_check.jump_expected = 16'b0000000000000000;
    UUT.u_pw_check.\line_entry[0]  = 249'b000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.\line_entry[1]  = 249'b000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.\line_pending[0]  = 3'b000;
    UUT.u_pw_check.\line_pending[1]  = 3'b000;
    UUT.u_pw_check.\line_pw[0]  = 6'b000000;
    UUT.u_pw_check.\line_pw[1]  = 6'b000000;
    UUT.u_pw_check.\line_valid[0]  = 1'b0;
    UUT.u_pw_check.\line_valid[1]  = 1'b0;
    UUT.u_pw_check.occupied = 64'b0000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.op = 2'b00;
    UUT.u_pw_check.op_seq = 16'b0000000000000000;
    UUT.u_pw_check.passed_seen = 1'b0;
    UUT.u_pw_check.phase = 4'b0000;
    UUT.u_pw_check.phase_hot = 11'b00000000000;
    UUT.u_pw_check.pl_eop = 1'b0;
    UUT.u_pw_check.pl_kind = 2'b00;
    UUT.u_pw_check.pl_valid = 1'b0;
    UUT.u_pw_check.place_pending = 1'b0;
    UUT.u_pw_check.resume = 4'b0000;
    UUT.u_pw_check.resync_phase = 1'b0;
    UUT.u_pw_check.sel = 1'b0;
    UUT.u_pw_check.sweep_pw = 6'b000000;
    UUT.u_pw_check.sweep_req = 1'b0;
    UUT.u_pw_check.sweep_tick = 4'b0000;
    UUT.u_pw_check.u_answer.count = 3'b000;
    UUT.u_pw_check.u_answer.empty = 1'b0;
    UUT.u_pw_check.u_answer.head = 19'b0000000000000000000;
    UUT.u_pw_check.u_answer.read_ptr = 2'b00;
    UUT.u_pw_check.u_answer.\storage[0]  = 19'b0000000000000000000;
    UUT.u_pw_check.u_answer.\storage[1]  = 19'b0000000000000000000;
    UUT.u_pw_check.u_answer.\storage[2]  = 19'b0000000000000000000;
    UUT.u_pw_check.u_answer.\storage[3]  = 19'b0000000000000000000;
    UUT.u_pw_check.u_answer.write_ptr = 2'b00;
    UUT.u_pw_check.u_data.count = 4'b0000;
    UUT.u_pw_check.u_data.empty = 1'b0;
    UUT.u_pw_check.u_data.full = 1'b0;
    UUT.u_pw_check.u_data.head = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.read_ptr = 3'b000;
    UUT.u_pw_check.u_data.\storage[0]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[1]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[2]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[3]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[4]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[5]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[6]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.\storage[7]  = 70'b0000000000000000000000000000000000000000000000000000000000000000000000;
    UUT.u_pw_check.u_data.write_ptr = 3'b000;
    UUT.u_pw_check.u_header.count = 3'b000;
    UUT.u_pw_check.u_header.empty = 1'b0;
    UUT.u_pw_check.u_header.full = 1'b0;
    UUT.u_pw_check.u_header.head = 23'b00000000000000000000000;
    UUT.u_pw_check.u_header.read_ptr = 2'b00;
    UUT.u_pw_check.u_header.\storage[0]  = 23'b00000000000000000000000;
    UUT.u_pw_check.u_header.\storage[1]  = 23'b00000000000000000000000;
    UUT.u_pw_check.u_header.\storage[2]  = 23'b00000000000000000000000;
    UUT.u_pw_check.u_header.\storage[3]  = 23'b00000000000000000000000;
    UUT.u_pw_check.u_header.write_ptr = 2'b00;
    UUT.u_pw_check.u_order.count = 3'b000;
    UUT.u_pw_check.u_order.empty = 1'b0;
    UUT.u_pw_check.u_order.full = 1'b0;
    UUT.u_pw_check.u_order.head = 20'b00000000000000000000;
    UUT.u_pw_check.u_order.read_ptr = 2'b00;
    UUT.u_pw_check.u_order.\storage[0]  = 20'b00000000000000000000;
    UUT.u_pw_check.u_order.\storage[1]  = 20'b00000000000000000000;
    UUT.u_pw_check.u_order.\storage[2]  = 20'b00000000000000000000;
    UUT.u_pw_check.u_order.\storage[3]  = 20'b00000000000000000000;
    UUT.u_pw_check.u_order.write_ptr = 2'b00;
    UUT.u_pw_check.u_track.count = 3'b000;
    UUT.u_pw_check.u_track.empty = 1'b0;
    UUT.u_pw_check.u_track.full = 1'b0;
    UUT.u_pw_check.u_track.head = 17'b00000000000000000;
    UUT.u_pw_check.u_track.read_ptr = 2'b00;
    UUT.u_pw_check.u_track.\storage[0]  = 17'b00000000000000000;
    UUT.u_pw_check.u_track.\storage[1]  = 17'b00000000000000000;
    UUT.u_pw_check.u_track.\storage[2]  = 17'b00000000000000000;
    UUT.u_pw_check.u_track.\storage[3]  = 17'b00000000000000000;
    UUT.u_pw_check.u_track.write_ptr = 2'b00;
    UUT.u_pw_check.work_copy = 249'b000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000000;

    // state 0
    PI_sweep_limit = 16'b1010101010101010;
    PI_pwt_req = 1'b0;
    PI_hold_done_empty = 1'b0;
    PI_hold_done_head = 9'b000000000;
    PI_ing_valid = 1'b1;
    PI_pwt_addr = 14'b00000000000000;
    PI_pl_ready = 1'b0;
    PI_pwt_wdata = 32'b00000000000000000000000000000000;
    PI_resync_late = 8'b00000000;
    PI_ing_sop = 1'b1;
    PI_init_busy = 1'b0;
    PI_ing_eop = 1'b0;
    PI_ing_pw = 6'b000000;
    PI_ing_data = 64'b0000000000000000000000000000000000000000000000000000000000000000;
    PI_hold_done_tail = 9'b000000000;
    PI_core_clk = 1'b0;
    PI_core_rst_n = 1'b1;
    PI_ing_bcnt = 4'b0000;
    PI_init_row = 8'b00000000;
    PI_hold_done_valid = 1'b0;
    PI_pwt_write = 1'b0;
  end
  always @(posedge clock) begin
    // state 1
    if (cycle == 0) begin
      PI_sweep_limit <= 16'b0010001000100010;
      PI_pwt_req <= 1'b0;
      PI_hold_done_empty <= 1'b0;
      PI_hold_done_head <= 9'b000000000;
      PI_ing_valid <= 1'b1;
      PI_pwt_addr <= 14'b00000000000000;
      PI_pl_ready <= 1'b0;
      PI_pwt_wdata <= 32'b00000000000000000000000000000000;
      PI_resync_late <= 8'b00000000;
      PI_ing_sop <= 1'b1;
      PI_init_busy <= 1'b0;
      PI_ing_eop <= 1'b0;
      PI_ing_pw <= 6'b000000;
      PI_ing_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_hold_done_tail <= 9'b000000000;
      PI_core_clk <= 1'b0;
      PI_core_rst_n <= 1'b1;
      PI_ing_bcnt <= 4'b1000;
      PI_init_row <= 8'b00000000;
      PI_hold_done_valid <= 1'b0;
      PI_pwt_write <= 1'b0;
    end

    // state 2
    if (cycle == 1) begin
      PI_sweep_limit <= 16'b0010001000100010;
      PI_pwt_req <= 1'b0;
      PI_hold_done_empty <= 1'b0;
      PI_hold_done_head <= 9'b000000000;
      PI_ing_valid <= 1'b1;
      PI_pwt_addr <= 14'b00000000000000;
      PI_pl_ready <= 1'b0;
      PI_pwt_wdata <= 32'b00000000000000000000000000000000;
      PI_resync_late <= 8'b00000000;
      PI_ing_sop <= 1'b1;
      PI_init_busy <= 1'b0;
      PI_ing_eop <= 1'b0;
      PI_ing_pw <= 6'b000000;
      PI_ing_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_hold_done_tail <= 9'b000000000;
      PI_core_clk <= 1'b0;
      PI_core_rst_n <= 1'b1;
      PI_ing_bcnt <= 4'b0000;
      PI_init_row <= 8'b00000000;
      PI_hold_done_valid <= 1'b0;
      PI_pwt_write <= 1'b0;
    end

    // state 3
    if (cycle == 2) begin
      PI_sweep_limit <= 16'b1110001000100010;
      PI_pwt_req <= 1'b0;
      PI_hold_done_empty <= 1'b0;
      PI_hold_done_head <= 9'b000000000;
      PI_ing_valid <= 1'b1;
      PI_pwt_addr <= 14'b00000000000000;
      PI_pl_ready <= 1'b0;
      PI_pwt_wdata <= 32'b00000000000000000000000000000000;
      PI_resync_late <= 8'b00000000;
      PI_ing_sop <= 1'b0;
      PI_init_busy <= 1'b1;
      PI_ing_eop <= 1'b1;
      PI_ing_pw <= 6'b000000;
      PI_ing_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_hold_done_tail <= 9'b000000000;
      PI_core_clk <= 1'b0;
      PI_core_rst_n <= 1'b1;
      PI_ing_bcnt <= 4'b0000;
      PI_init_row <= 8'b00000000;
      PI_hold_done_valid <= 1'b0;
      PI_pwt_write <= 1'b0;
    end

    // state 4
    if (cycle == 3) begin
      PI_sweep_limit <= 16'b0000000000000000;
      PI_pwt_req <= 1'b0;
      PI_hold_done_empty <= 1'b0;
      PI_hold_done_head <= 9'b000000000;
      PI_ing_valid <= 1'b1;
      PI_pwt_addr <= 14'b00000000000000;
      PI_pl_ready <= 1'b1;
      PI_pwt_wdata <= 32'b00000000000000000000000000000000;
      PI_resync_late <= 8'b00000000;
      PI_ing_sop <= 1'b0;
      PI_init_busy <= 1'b0;
      PI_ing_eop <= 1'b1;
      PI_ing_pw <= 6'b000000;
      PI_ing_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_hold_done_tail <= 9'b000000000;
      PI_core_clk <= 1'b0;
      PI_core_rst_n <= 1'b1;
      PI_ing_bcnt <= 4'b0000;
      PI_init_row <= 8'b00000000;
      PI_hold_done_valid <= 1'b0;
      PI_pwt_write <= 1'b0;
    end

    // state 5
    if (cycle == 4) begin
      PI_sweep_limit <= 16'b0000000000000000;
      PI_pwt_req <= 1'b0;
      PI_hold_done_empty <= 1'b0;
      PI_hold_done_head <= 9'b000000000;
      PI_ing_valid <= 1'b0;
      PI_pwt_addr <= 14'b00000000000000;
      PI_pl_ready <= 1'b0;
      PI_pwt_wdata <= 32'b00000000000000000000000000000000;
      PI_resync_late <= 8'b00000000;
      PI_ing_sop <= 1'b0;
      PI_init_busy <= 1'b0;
      PI_ing_eop <= 1'b0;
      PI_ing_pw <= 6'b000000;
      PI_ing_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_hold_done_tail <= 9'b000000000;
      PI_core_clk <= 1'b0;
      PI_core_rst_n <= 1'b1;
      PI_ing_bcnt <= 4'b0000;
      PI_init_row <= 8'b00000000;
      PI_hold_done_valid <= 1'b0;
      PI_pwt_write <= 1'b0;
    end

    // state 6
    if (cycle == 5) begin
      PI_sweep_limit <= 16'b0000000000000000;
      PI_pwt_req <= 1'b0;
      PI_hold_done_empty <= 1'b0;
      PI_hold_done_head <= 9'b000000000;
      PI_ing_valid <= 1'b0;
      PI_pwt_addr <= 14'b00000000000000;
      PI_pl_ready <= 1'b0;
      PI_pwt_wdata <= 32'b00000000000000000000000000000000;
      PI_resync_late <= 8'b00000000;
      PI_ing_sop <= 1'b0;
      PI_init_busy <= 1'b0;
      PI_ing_eop <= 1'b0;
      PI_ing_pw <= 6'b000000;
      PI_ing_data <= 64'b0000000000000000000000000000000000000000000000000000000000000000;
      PI_hold_done_tail <= 9'b000000000;
      PI_core_clk <= 1'b0;
      PI_core_rst_n <= 1'b0;
      PI_ing_bcnt <= 4'b0000;
      PI_init_row <= 8'b00000000;
      PI_hold_done_valid <= 1'b0;
      PI_pwt_write <= 1'b0;
    end

    genclock <= cycle < 6;
    cycle <= cycle + 1;
  end
endmodule
