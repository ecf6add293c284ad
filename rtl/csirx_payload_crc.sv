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

  // A short beat is moved to the top of the 64 bits. From a zero state the
  // leading zero words leave the CRC at zero, so one data tree serves every
  // size, and only the state term depends on the size.
  logic [1:0]       lead;
  logic [63:0]      aligned;
  logic [15:0]      data_term;
  logic [3:0][15:0] state_terms;
  logic [15:0]      crc;

  assign lead    = 2'd3 - beat_size;
  assign aligned = beat_data << {lead, 4'd0};

  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [79:0] MASK = crc16_mask(i, 64);
    assign data_term[i] = ^(aligned & MASK[79:16]);
  end

  for (genvar w = 0; w < 4; w++) begin : g_size
    for (genvar i = 0; i < 16; i++) begin : g_bit
      localparam logic [79:0] MASK = crc16_mask(i, 16 * (w + 1));
      assign state_terms[w][i] = ^(crc & MASK[15:0]);
    end
  end

  // Stage 1: data term, which does not depend on the running CRC
  logic        start_1;
  logic        beat_1;
  logic [1:0]  size_1;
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

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      size_1 <= beat_size;
      term_1 <= data_term;
    end
  end

  // Stage 2: running CRC
  logic [15:0] carried;

  assign carried = state_terms[size_1];

  always_ff @(posedge clk) begin
    if (start_1) begin
      crc <= CRC_INIT;
    end else if (beat_1) begin
      crc <= carried ^ term_1;
    end
  end

  // Check against the received CRC, which holds until the next packet's
  // last read and so well past the check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_error <= 1'b0;
    end else begin
      crc_error <= check_1 & (crc != check_crc);
    end
  end

endmodule
