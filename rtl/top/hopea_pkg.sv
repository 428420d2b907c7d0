package hopea_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int PORT_VCS = 21;
  localparam int QUEUES = 256;
  localparam int PWS = 64;
  localparam int BUF_CELLS = 512;

  // cell and beat formats
  localparam int BEAT_BITS = 64;
  localparam int CELL_BITS = 416;
  localparam int CELL_BEATS = 7;
  localparam int SLOT_CYCLES = 7;

  // sequence and slot counts
  localparam int SEQ_BITS = 16;
  localparam int SLOT_BITS = 16;

  // GCRA T and L fields
  localparam int GCRA_BITS = 14;

  // scan chains
  localparam int TOP_SCAN = 18;
  localparam int PORT_SCAN = 2;

  // command kinds on the cell command stream
  localparam logic [1:0] CMD_LINK = 2'd0;
  localparam logic [1:0] CMD_HOLD = 2'd1;
  localparam logic [1:0] CMD_RELEASE = 2'd2;
  localparam logic [1:0] CMD_HOLD_END = 2'd3;

endpackage
