module store_free_list
  import hopea_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        alloc_en,
  input  logic [8:0]  alloc_cell,
  input  logic        free_en,
  input  logic [8:0]  free_cell,

  output logic [1:0]  spare_valid,
  output logic [15:0] spare_row,
  output logic [9:0]  free_cells
);

  logic [BUF_CELLS-1:0] free_map;

  function automatic logic [8:0] first_free(input logic [255:0] map);
    logic [255:0] found;
    logic [7:0]   index [256];
    for (int i = 0; i < 256; i++) begin
      found[i] = map[i];
      index[i] = 8'd0;
    end
    // pairwise reduction, the lower row wins
    for (int level = 0; level < 8; level++) begin
      for (int i = 0; i < (128 >> level); i++) begin
        index[i] = found[2 * i] ? index[2 * i] : index[2 * i + 1] | (8'd1 << level);
        found[i] = found[2 * i] | found[2 * i + 1];
      end
    end
    return {found[0], index[0]};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_map <= '1;
    end else begin
      if (alloc_en) begin
        free_map[alloc_cell] <= 1'b0;
      end
      if (free_en) begin
        free_map[free_cell] <= 1'b1;
      end
    end
  end

  // next free row per group
  // the search reads the registered map and still offers a row taken in the cycle before, so the
  // command side never allocates in two consecutive cycles.
  logic [1:0]  search_found;
  logic [15:0] search_row;

  always_comb begin
    for (int group = 0; group < 2; group++) begin
      {search_found[group], search_row[group * 8 +: 8]} = first_free(free_map[group * 256 +: 256]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      spare_valid <= 2'b00;
    end else begin
      spare_valid <= search_found;
    end
  end

  always_ff @(posedge core_clk) begin
    spare_row <= search_row;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      free_cells <= 10'(BUF_CELLS);
    end else if (alloc_en && !free_en) begin
      free_cells <= free_cells - 10'd1;
    end else if (free_en && !alloc_en) begin
      free_cells <= free_cells + 10'd1;
    end
  end

endmodule
