module egress
  import hopea_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  input  logic                       row_valid,
  input  logic                       row_group,
  input  logic [7:0]                 row_queue,
  input  logic [CELL_BITS-1:0]       row_data0,
  input  logic [CELL_BITS-1:0]       row_data1,

  output logic [PORTS-1:0]           cb_valid,
  output logic [PORTS-1:0]           cb_first,
  output logic [PORTS*5-1:0]         cb_vc,
  output logic [PORTS*BEAT_BITS-1:0] cb_data
);

  // cell register
  // the row is held under a load enable and the beats are picked from it, so the row strobe drives
  // a clock gate instead of a mux on every bit. the padding supplies the 32 zero bits after byte 51.
  logic [CELL_BITS-1:0]                 cell_data;
  logic [7:0]                           cell_queue;
  logic                                 cell_busy;
  logic [2:0]                           beat;
  logic [CELL_BEATS-1:0][BEAT_BITS-1:0] cell_beats;
  logic [BEAT_BITS-1:0]                 beat_data;

  always_ff @(posedge core_clk) begin
    if (row_valid) begin
      cell_data <= row_group ? row_data1 : row_data0;
      cell_queue <= row_queue;
    end
  end

  assign cell_beats = {cell_data, {CELL_BEATS * BEAT_BITS - CELL_BITS{1'b0}}};
  assign beat_data = cell_beats[3'(CELL_BEATS - 1) - beat];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cell_busy <= 1'b0;
      beat <= 3'd0;
    end else if (row_valid) begin
      cell_busy <= 1'b1;
      beat <= 3'd0;
    end else if (cell_busy) begin
      cell_busy <= beat != 3'(CELL_BEATS - 1);
      beat <= beat + 3'd1;
    end
  end

  // spine, one register per direction
  logic [1:0]       sp_load;
  logic [1:0]       sp_valid;
  logic [1:0]       sp_first;
  logic [1:0][2:0]  sp_port;
  logic [1:0][4:0]  sp_vc;
  logic [1:0][63:0] sp_data;

  assign sp_load[0] = cell_busy && !cell_queue[7];
  assign sp_load[1] = cell_busy && cell_queue[7];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sp_valid <= 2'b00;
      sp_first <= 2'b00;
    end else begin
      sp_valid <= sp_load;
      sp_first <= beat == 3'd0 ? sp_load : 2'b00;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (sp_load[side]) begin
        sp_port[side] <= cell_queue[7:5];
        sp_vc[side] <= cell_queue[4:0];
        sp_data[side] <= beat_data;
      end
    end
  end

  // port registers
  for (genvar port = 0; port < PORTS; port++) begin : g_cb
    store_cb #(
      .PORT (port)
    ) u_cb (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .sp_valid   (sp_valid[port / 4]),
      .sp_first   (sp_first[port / 4]),
      .sp_port    (sp_port[port / 4]),
      .sp_vc      (sp_vc[port / 4]),
      .sp_data    (sp_data[port / 4]),
      .cb_valid   (cb_valid[port]),
      .cb_first   (cb_first[port]),
      .cb_vc      (cb_vc[port * 5 +: 5]),
      .cb_data    (cb_data[port * BEAT_BITS +: BEAT_BITS])
    );
  end

endmodule
