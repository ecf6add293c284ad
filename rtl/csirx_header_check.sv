// ----------------------------------------------------------------------------
// csirx_header_check.sv  Both header copies of one trio
// ----------------------------------------------------------------------------
module csirx_header_check (
  input  logic        clk,
  input  logic        word_valid,
  input  logic [1:0]  word_index,
  input  logic [31:0] word,
  output logic        header_good,
  output logic        header_fixed,
  output logic [25:0] header
);

  import csirx_crc_pkg::*;

  logic [25:0] first_copy;
  logic [15:0] first_crc;
  logic        first_good;
  logic [15:0] second_h3;
  logic [31:0] second_words;
  logic        second_good;

  // One CRC tree, on h0 and h1 at word 0 and on h3 and h4 at word 2
  logic [31:0] crc_bytes;
  logic [15:0] crc;

  assign second_words = {word[15:0], second_h3};
  assign crc_bytes    = (word_index == 2'd0) ? word : second_words;

  for (genvar i = 0; i < 16; i++) begin : g_crc
    localparam logic [79:0] MASK = crc16_mask(i, 32);
    localparam logic        SEED = ^(CRC_INIT & MASK[15:0]);
    assign crc[i] = ^(crc_bytes & MASK[47:16]) ^ SEED;
  end

  assign second_good = crc == word[31:16];

  // Word 0 holds h0 and h1, word 1 h2 and h3, word 2 h4 and h5
  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (word_index)
        2'd0: begin
          first_copy <= {word[31:16], word[9:0]};
          first_crc  <= crc;
        end
        2'd1: begin
          first_good <= first_crc == word[15:0];
          second_h3  <= word[31:16];
        end
        default: begin
          header_good  <= first_good | second_good;
          header_fixed <= ~first_good & second_good;
          header       <= first_good ? first_copy : {second_words[31:16], second_words[9:0]};
        end
      endcase
    end
  end

endmodule
