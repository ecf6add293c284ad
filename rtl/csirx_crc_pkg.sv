// ----------------------------------------------------------------------------
// csirx_crc_pkg.sv  CRC-16 update masks of the CSI-2 checksum
// ----------------------------------------------------------------------------
package csirx_crc_pkg;

  localparam logic [15:0] CRC_INIT = 16'hFFFF;

  // Bit out_bit of the CRC after data_bits data bits, as a mask over
  // {data[63:0], crc[15:0]}. The data is taken LSB first and the polynomial
  // x^16 + x^12 + x^5 + 1 is applied in its reflected form 0x8408.
  function automatic logic [79:0] crc16_mask(input int out_bit, input int data_bits);
    logic [15:0][79:0] state;
    logic [79:0]       feedback;
    for (int b = 0; b < 16; b++) begin
      state[b] = 80'd1 << b;
    end
    for (int n = 0; n < data_bits; n++) begin
      feedback = state[0] ^ (80'd1 << (16 + n));
      for (int b = 0; b < 15; b++) begin
        state[b] = state[b+1];
      end
      state[15] = feedback;
      state[10] = state[10] ^ feedback;
      state[3]  = state[3] ^ feedback;
    end
    return state[out_bit];
  endfunction

endpackage
