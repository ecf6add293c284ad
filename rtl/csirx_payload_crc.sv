// ----------------------------------------------------------------------------
// csirx_payload_crc.sv  Payload CRC-16 over 64-bit beats
// ----------------------------------------------------------------------------
module csirx_payload_crc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [1:0]  beat_size,
  input  logic        check_valid,
  input  logic [15:0] check_crc,
  output logic        crc_error
);

  import csirx_crc_pkg::*;

  // Every beat is taken as four words, with the words past a short beat's end
  // cleared, and the CRC runs on over those zero words. A step of the CRC is
  // invertible, so the check moves the received CRC on by the same words. The
  // data tree is idle in the cycle of the check and does that move, because
  // the received CRC taken as data ahead of k zero words is the CRC after k
  // more steps.
  logic [3:0][15:0] beat_words;
  logic [3:0][15:0] kept;
  logic [15:0]      data_term;
  logic [15:0]      carried;
  logic [15:0]      crc;
  logic [1:0]       size_1;

  assign beat_words = beat_data;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (check_valid) begin
        kept[w] = (3'(w) == 3'(size_1) + 3'd1) ? check_crc : 16'd0;
      end else begin
        kept[w] = (2'(w) <= beat_size) ? beat_words[w] : 16'd0;
      end
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [79:0] MASK = crc16_mask(i, 64);
    assign data_term[i] = ^(kept & MASK[79:16]);
    assign carried[i]   = ^(crc & MASK[15:0]);
  end

  // Stage 1: data term, which does not depend on the running CRC
  logic        start_1;
  logic        beat_1;
  logic [15:0] term_1;
  logic        check_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_1 <= 1'b0;
      beat_1  <= 1'b0;
      check_1 <= 1'b0;
    end else begin
      start_1 <= start;
      beat_1  <= beat_valid;
      check_1 <= check_valid;
    end
  end

  // A packet with no beat is checked as if its last beat were whole, so that
  // the received CRC meets the initial value with no zero words behind it.
  always_ff @(posedge clk) begin
    if (start) begin
      size_1 <= 2'd3;
    end else if (beat_valid) begin
      size_1 <= beat_size;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid || check_valid) begin
      term_1 <= data_term;
    end
  end

  // Stage 2: running CRC
  always_ff @(posedge clk) begin
    if (start_1) begin
      crc <= CRC_INIT;
    end else if (beat_1) begin
      crc <= carried ^ term_1;
    end
  end

  // The received CRC holds until the next packet's last read, and size_1
  // until its header, so both are still this packet's at the check
  logic [15:0] expected;

  assign expected = (size_1 == 2'd3) ? check_crc : term_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error <= 1'b0;
    end else begin
      crc_error <= check_1 & (crc != expected);
    end
  end

endmodule
