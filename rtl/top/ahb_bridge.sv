module ahb_bridge (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        init_busy,
  output logic        host_req,
  output logic        host_write,
  output logic [15:2] host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata,
  input  logic        host_err
);

  typedef enum logic [1:0] {
    IDLE,
    DATA,
    WAIT,
    ERROR
  } state_t;

  state_t      state;
  logic        request;
  logic        write_h;
  logic [15:2] addr_h;
  logic [31:0] wdata_h;
  logic        acknowledge;
  logic        error_c;
  logic [31:0] rdata_c;
  logic        core_ready;
  logic        core_ready_h;
  logic        ack_h;
  logic        req_c;
  logic        busy;
  logic        withdrawn;

  // hclk side
  sync_bit #(.WIDTH(2)) u_to_hclk (
    .clk(hclk),
    .d({acknowledge, core_ready}),
    .q({ack_h, core_ready_h})
  );

  // hrst_n stays low for two edges after the reset pins rise. A transfer seen during the
  // reset, from its first edge on, is held and run afterwards.
  logic take;
  logic early;

  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_ff @(posedge hclk) begin
    case (state)
      IDLE: begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        if (take) begin
          ahb_hreadyout <= 1'b0;
          early <= !hrst_n;
          if (ahb_hsize != 3'd2 || !core_ready_h) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            state <= DATA;
          end
        end
      end

      DATA: begin
        if (!core_ready_h || (!hrst_n && !early)) begin
          ahb_hresp <= 1'b1;
          state <= ERROR;
        end else if (hrst_n && !ack_h) begin
          request <= 1'b1;
          state <= WAIT;
        end
      end

      WAIT: begin
        if (!hrst_n) begin
          ahb_hresp <= 1'b1;
          state <= ERROR;
        end else if (ack_h) begin
          request <= 1'b0;
          if (error_c) begin
            ahb_hresp <= 1'b1;
            state <= ERROR;
          end else begin
            ahb_hreadyout <= 1'b1;
            state <= IDLE;
          end
        end
      end

      ERROR: begin
        ahb_hreadyout <= 1'b1;
        state <= IDLE;
      end

      default: begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
        state <= IDLE;
      end
    endcase

    if (!hrst_n) begin
      request <= 1'b0;
    end

    // An idle bus during reset clears the state machine. It has no plain reset, because a
    // transfer taken late in the reset is held until the reset ends.
    if (!hrst_n && ahb_hready && !take) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // payload stays stable from the request until the acknowledge is seen
  always_ff @(posedge hclk) begin
    if (state == IDLE && take) begin
      write_h <= ahb_hwrite;
      addr_h <= ahb_haddr[15:2];
    end

    if (state == DATA && !ack_h) begin
      wdata_h <= ahb_hwdata;
    end

    if (state == WAIT && ack_h) begin
      ahb_hrdata <= rdata_c;
    end
  end

  // core_clk side
  sync_bit u_to_core (
    .clk(core_clk),
    .d(request),
    .q(req_c)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      host_req <= 1'b0;
    end else begin
      core_ready <= !init_busy;
      host_req <= 1'b0;

      if (req_c && !busy && !acknowledge) begin
        busy <= 1'b1;
        host_req <= 1'b1;
      end

      // A request that falls before its answer was cut by an hclk reset. Its answer is dropped,
      // so that it is never taken for the answer to a later request, which waits for the access.
      if (busy && !req_c) begin
        withdrawn <= 1'b1;
      end

      if (host_ack) begin
        busy <= 1'b0;
        withdrawn <= 1'b0;
        acknowledge <= !withdrawn;
      end else if (!req_c && !busy) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (req_c && !busy && !acknowledge) begin
      host_write <= write_h;
      host_addr <= addr_h;
      host_wdata <= wdata_h;
    end

    if (host_ack) begin
      rdata_c <= host_rdata;
      error_c <= host_err;
    end
  end

endmodule
