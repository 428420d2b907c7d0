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
  logic [PTR_BITS-1:0] read_ptr_plus_one;
  logic [PTR_BITS:0]   count_next;

  assign read_ptr_plus_one = read_ptr + 1'b1;

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
  end

  // The slot at the write pointer is written in every cycle. It never holds a value still to be read,
  // because the entry at the read pointer is already copied into head, and this keeps the handshake off
  // the storage enables.
  always_ff @(posedge core_clk)
    storage[write_ptr] <= push_data;

  // head register
  // head is a flop copy of storage[read_ptr]. The entry behind it is read ahead, so a pop only switches
  // between two ready values.
  always_ff @(posedge core_clk) begin
    if (pop) begin
      if (count == (PTR_BITS + 1)'(1))
        head <= push_data;
      else
        head <= storage[read_ptr_plus_one];
    end else if (empty) begin
      head <= push_data;
    end
  end

  // full and empty are flops, because they fan out into the handshakes on both sides
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr_plus_one;
      count <= count_next;
      empty <= (count_next == '0);
      full  <= (count_next == (PTR_BITS + 1)'(DEPTH));
    end
  end

endmodule
