`timescale 1ns/1ps

module lane_monitor #(
  parameter int PORT = 0
) (
  input  logic         pclk,
  input  logic         txc,
  input  logic [15:0]  txd,
  input  logic         txsoc,
  input  logic         txpar,
  input  logic         judge,
  output logic [431:0] octets,
  output realtime      cell_start,
  output int           cell_slot,
  output int           user_cells,
  output int           idle_cells,
  output int           slots,
  output int           word,
  output logic [31:0]  header,
  output int           errors
);

  logic [431:0] collected;
  realtime      start_time;
  int           position;
  int           settled;
  bit           aligned;
  bit           even_slot;
  logic         txc_before;

  initial begin
    user_cells = 0;
    idle_cells = 0;
    slots = 0;
    word = 0;
    header = '0;
    errors = 0;
    aligned = 0;
    position = 0;
    settled = 0;
    even_slot = 1;
  end

  function automatic logic [7:0] header_hec(logic [31:0] header);
    logic [7:0] crc = 8'h00;
    for (int i = 31; i >= 0; i--) begin
      logic feedback = crc[7] ^ header[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc ^= 8'h07;
    end
    return crc ^ 8'h55;
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL lane %0d at %0t: %s", PORT, $realtime, text);
  endfunction

  function automatic void finish_cell();
    logic [31:0] header = collected[431:400];
    logic [7:0]  hec = collected[399:392];
    logic [7:0]  udf = collected[391:384];
    bit          idle;

    if (hec != header_hec(header))
      fail($sformatf("header %08h carries HEC %02h, expected %02h", header, hec, header_hec(header)));
    if (udf != 8'h00)
      fail($sformatf("UDF octet %02h", udf));

    idle = header == 32'h0000_0001;
    if (idle) begin
      if (collected[383:0] != {48{8'h6A}})
        fail("idle cell payload is not 6A throughout");
      idle_cells++;
    end else begin
      octets = collected;
      cell_start = start_time;
      cell_slot = slots - 1;
      user_cells++;
    end
  endfunction

  // txc edges of the same sense as the pclk edge that launched the word
  function automatic void check_txc();
    if (pclk === 1'b0)
      lane_txc_rise: assert (txc === 1'b1)
        else fail($sformatf("lane_txc_rise: txc is %b after a rising pclk edge", txc));
    else
      lane_txc_fall: assert (txc === 1'b0)
        else fail($sformatf("lane_txc_fall: txc is %b after a falling pclk edge", txc));
  endfunction

  function automatic string edge_name(bit rising);
    return rising ? "rising" : "falling";
  endfunction

  // The first slot after a reset starts on a rising-edge half, and a slot of 27 words moves the
  // next start to the other edge. The phase is kept through every edge, judged or not, and txc
  // low over a falling half and the rising half after it marks the pclk side's reset.
  function automatic void follow_slots(bit judged);
    bit rising_half = pclk === 1'b0;

    if (rising_half && txc === 1'b0 && txc_before === 1'b0) begin
      even_slot = 1;
    end else if (txsoc === 1'b1) begin
      if (judged)
        lane_word_edge: assert (rising_half == even_slot)
          else fail($sformatf("lane_word_edge: slot starts after a %s pclk edge, expected the %s one",
                              edge_name(rising_half), edge_name(even_slot)));
      even_slot = !even_slot;
    end
    txc_before = txc;
  endfunction

  function automatic void take_word();
    check_txc();
    if (txpar !== ~^txd)
      fail($sformatf("TXPAR %b on word %04h", txpar, txd));

    if (!aligned) begin
      if (txsoc !== 1'b1)
        return;
      aligned = 1;
      position = 0;
    end else if (position == 0 && txsoc !== 1'b1) begin
      fail("TXSOC missing at the start of a slot");
      aligned = 0;
      return;
    end else if (position != 0 && txsoc !== 1'b0) begin
      fail($sformatf("TXSOC on word %0d of a cell", position));
      position = 0;
    end

    if (position == 0) begin
      start_time = $realtime;
      slots++;
    end
    collected[431 - 16 * position -: 16] = txd;
    position++;
    if (position == 2)
      header = collected[431:400];
    if (position == 27) begin
      finish_cell();
      position = 0;
    end
  endfunction

  // each pclk edge samples the word launched by the previous edge, and the first words after judge rises are
  // skipped while the pclk side leaves reset
  always @(pclk) begin
    follow_slots(judge && settled >= 16);
    if (!judge) begin
      aligned = 0;
      settled = 0;
    end else if (settled < 16) begin
      settled++;
    end else begin
      take_word();
    end
    word = aligned ? position : 0;
  end

  // the partition counts from its own reset, and so does the monitor
  always @(negedge judge) begin
    aligned = 0;
    settled = 0;
    user_cells = 0;
    idle_cells = 0;
    slots = 0;
  end

endmodule
