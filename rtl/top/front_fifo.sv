module front_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head,

  output logic                       empty,
  output logic                       full,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    storage [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;

  always_ff @(posedge core_clk) begin
    if (push)
      storage[write_ptr] <= push_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  assign head  = storage[read_ptr];
  assign empty = (count == '0);
  assign full  = (count == ($clog2(DEPTH) + 1)'(DEPTH));

endmodule
